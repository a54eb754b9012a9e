diff -ru a/rtl/aff_estimator.sv b/rtl/aff_estimator.sv
--- a/rtl/aff_estimator.sv	2026-12-26 12:36:53.605026254 +0000
+++ b/rtl/aff_estimator.sv	2026-12-26 12:37:03.138960261 +0000
@@ -9,6 +9,10 @@
   input  logic                       mbist_en,
   input  logic                       mbist_active,
 
+  // Lock thresholds from the LOCK register
+  input  logic [3:0]                 lock_at,
+  input  logic [3:0]                 unlock_at,
+
   // Observation from the ingress register, held for two cycles at least
   input  logic                       obs_valid,
   input  logic [1:0]                 obs_band,
@@ -57,6 +61,7 @@
 
   // State read at the SRAM pins
   logic                         stored_clock;
+  logic                         stored_lock;
   logic [CONFIDENCE_BITS-1:0]   stored_confidence;
   logic [PERIOD_BITS-1:0]       stored_period;
   logic [TIME_BITS-1:0]         stored_edge;
@@ -65,6 +70,7 @@
   logic [CONFIDENCE_BITS-1:0]   current_confidence;
   logic [PERIOD_BITS-1:0]       current_period;
   logic [TIME_BITS-1:0]         current_edge;
+  logic                         current_lock;
   logic [PERIOD_BITS-1:0]       observed_period;
   logic [PERIOD_BITS+1:0]       low_margin;
   logic [PERIOD_BITS+1:0]       high_margin;
@@ -77,6 +83,7 @@
   logic [CONFIDENCE_BITS-1:0]   final_confidence;
   logic [PERIOD_BITS-1:0]       final_period;
   logic [TIME_BITS-1:0]         final_edge;
+  logic                         final_lock;
 
   // Write register at the SRAM pins, also the broadcast bus
   logic                         write_load;
@@ -121,7 +128,7 @@
     .read_data          (read_data_a),
     .write              (write_strobe),
     .write_address      (write_address),
-    .write_data         ({(EST_DATA_BITS - PERIOD_BITS - CONFIDENCE_BITS)'(0), write_period, write_confidence}),
+    .write_data         ({(EST_DATA_BITS - LOCK_STATE_BIT - 1)'(0), write_lock, write_period, write_confidence}),
     .bist_enable        (bist_enable),
     .bist_read          (bist_read),
     .bist_read_address  (bist_read_address),
@@ -189,12 +196,14 @@
     stored_confidence <= read_data_a[CONFIDENCE_BITS-1:0];
     stored_period <= read_data_a[CONFIDENCE_BITS +: PERIOD_BITS];
     stored_edge <= read_data_b[TIME_BITS-1:0];
+    stored_lock <= read_data_a[LOCK_STATE_BIT];
   end
 
   // Select the newest state of the region
   assign current_confidence = fetched_hit ? write_confidence : stored_confidence;
   assign current_period = fetched_hit ? write_period : stored_period;
   assign current_edge = fetched_hit ? write_edge : stored_edge;
+  assign current_lock = fetched_hit ? write_lock : stored_lock;
 
   // Form each bound and the blend as one three-input sum.
   // The blend P + ((p - P) >>> 3) is taken as (p + 7P) >> 3, which is the same value.
@@ -231,6 +240,11 @@
     end
   end
 
+  // Lock with hysteresis: a region locks at lock_at and, once locked, stays locked
+  // down to unlock_at. With both at LOCK_CONFIDENCE (LOCK's reset value) the flag is
+  // final_confidence >= LOCK_CONFIDENCE, as without the register.
+  assign final_lock = (final_confidence >= lock_at) || (current_lock && (final_confidence >= unlock_at));
+
   // Write register
   assign write_load = fetched_valid || sweeping;
 
@@ -243,13 +257,14 @@
 
   always_ff @(posedge write_clock) begin
     write_region <= fetched_region;
-    write_lock <= final_confidence >= CONFIDENCE_BITS'(LOCK_CONFIDENCE);
     if (sweeping) begin
+      write_lock <= 1'b0;
       write_address <= sweep_address;
       write_confidence <= '0;
       write_period <= '0;
       write_edge <= '0;
     end else begin
+      write_lock <= final_lock;
       write_address <= fetched_address;
       write_confidence <= final_confidence;
       write_period <= final_period;
diff -ru a/rtl/aff_pkg.sv b/rtl/aff_pkg.sv
--- a/rtl/aff_pkg.sv	2026-12-26 12:36:53.605395036 +0000
+++ b/rtl/aff_pkg.sv	2026-12-26 12:37:03.132427351 +0000
@@ -41,6 +41,7 @@
   localparam int PERIOD_BITS = 14;
   localparam int CONFIDENCE_BITS = 4;
   localparam int LOCK_CONFIDENCE = 4;
+  localparam int LOCK_STATE_BIT = CONFIDENCE_BITS + PERIOD_BITS;
   localparam int EST_ADDR_BITS = 8;
   localparam int EST_DATA_BITS = 32;
 
@@ -64,5 +65,7 @@
   localparam logic [7:0] TICK_DIVIDER_RESET = 8'd100;
   localparam logic [7:0] WINDOW_MIN_RESET = 8'd32;
   localparam logic [3:0] NEIGHBOR_MIN_RESET = 4'd2;
+  localparam logic [3:0] LOCK_AT_RESET = 4'(LOCK_CONFIDENCE);
+  localparam logic [3:0] UNLOCK_AT_RESET = 4'(LOCK_CONFIDENCE);
 
 endpackage
diff -ru a/rtl/aff_register_file.sv b/rtl/aff_register_file.sv
--- a/rtl/aff_register_file.sv	2026-12-26 12:36:53.605444588 +0000
+++ b/rtl/aff_register_file.sv	2026-12-26 12:37:03.134000811 +0000
@@ -18,6 +18,8 @@
   output logic [7:0]       cfg_window_min,
   output logic [3:0]       cfg_neighbor_min,
   output logic [7:0]       cfg_tick_divider,
+  output logic [3:0]       cfg_lock_at,
+  output logic [3:0]       cfg_unlock_at,
   input  logic [BANDS-1:0] stat_accepted,
   input  logic [BANDS-1:0] stat_suppressed,
   input  logic [BANDS-1:0] stat_invalid,
@@ -36,6 +38,7 @@
   localparam logic [9:0] WINDOW_ADDRESS = 10'h003;
   localparam logic [9:0] TICK_ADDRESS = 10'h004;
   localparam logic [9:0] MBIST_FAIL_ADDRESS = 10'h005;
+  localparam logic [9:0] LOCK_ADDRESS = 10'h006;
   localparam logic [5:0] COUNTER_BLOCK = 6'h04;
 
   localparam int COUNTER_KINDS = 4;
@@ -55,6 +58,8 @@
       cfg_window_min <= WINDOW_MIN_RESET;
       cfg_neighbor_min <= NEIGHBOR_MIN_RESET;
       cfg_tick_divider <= TICK_DIVIDER_RESET;
+      cfg_lock_at <= LOCK_AT_RESET;
+      cfg_unlock_at <= UNLOCK_AT_RESET;
     end else if (write_strobe) begin
       if (register_address == CONTROL_ADDRESS) begin
         cfg_filter_enable <= register_write_data[0];
@@ -66,6 +71,10 @@
       if (register_address == TICK_ADDRESS) begin
         cfg_tick_divider <= register_write_data[7:0];
       end
+      if (register_address == LOCK_ADDRESS) begin
+        cfg_lock_at <= register_write_data[3:0];
+        cfg_unlock_at <= register_write_data[7:4];
+      end
     end
   end
 
@@ -164,6 +173,10 @@
       MBIST_FAIL_ADDRESS: begin
         register_read_data[17:0] = mbist_fail_flags;
       end
+      LOCK_ADDRESS: begin
+        register_read_data[3:0] = cfg_lock_at;
+        register_read_data[7:4] = cfg_unlock_at;
+      end
       default: begin
       end
     endcase
diff -ru a/rtl/aff_registers.sv b/rtl/aff_registers.sv
--- a/rtl/aff_registers.sv	2026-12-26 12:36:53.605496756 +0000
+++ b/rtl/aff_registers.sv	2026-12-26 12:37:03.134488786 +0000
@@ -20,6 +20,8 @@
   output logic [7:0] cfg_window_min,
   output logic [3:0] cfg_neighbor_min,
   output logic [7:0] cfg_tick_divider,
+  output logic [3:0] cfg_lock_at,
+  output logic [3:0] cfg_unlock_at,
   input  logic [BANDS-1:0] stat_accepted,
   input  logic [BANDS-1:0] stat_suppressed,
   input  logic [BANDS-1:0] stat_invalid,
@@ -121,6 +123,8 @@
     .cfg_window_min      (cfg_window_min),
     .cfg_neighbor_min    (cfg_neighbor_min),
     .cfg_tick_divider    (cfg_tick_divider),
+    .cfg_lock_at         (cfg_lock_at),
+    .cfg_unlock_at       (cfg_unlock_at),
     .stat_accepted       (stat_accepted),
     .stat_suppressed     (stat_suppressed),
     .stat_invalid        (stat_invalid),
diff -ru a/rtl/aff_top.sv b/rtl/aff_top.sv
--- a/rtl/aff_top.sv	2026-12-26 12:36:53.605637661 +0000
+++ b/rtl/aff_top.sv	2026-12-26 12:37:03.135365100 +0000
@@ -50,6 +50,8 @@
   logic [7:0]                    cfg_window_min;
   logic [3:0]                    cfg_neighbor_min;
   logic [7:0]                    cfg_tick_divider;
+  logic [3:0]                    cfg_lock_at;
+  logic [3:0]                    cfg_unlock_at;
   logic                          band_bypass;
   logic [7:0]                    band_window_min;
   logic [3:0]                    band_neighbor_min;
@@ -146,6 +148,8 @@
     .cfg_window_min    (cfg_window_min),
     .cfg_neighbor_min  (cfg_neighbor_min),
     .cfg_tick_divider  (cfg_tick_divider),
+    .cfg_lock_at       (cfg_lock_at),
+    .cfg_unlock_at     (cfg_unlock_at),
     .stat_accepted     (stat_accepted),
     .stat_suppressed   (stat_suppressed),
     .stat_invalid      (stat_invalid),
@@ -263,6 +267,8 @@
     .scan_en            (scan_en),
     .mbist_en           (mbist_en),
     .mbist_active       (bist_active),
+    .lock_at            (cfg_lock_at),
+    .unlock_at          (cfg_unlock_at),
     .obs_valid          (issue_valid),
     .obs_band           (issue_band),
     .obs_region         (issue_region),
