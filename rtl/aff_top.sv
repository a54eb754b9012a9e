// Anti-flicker filter top level

module aff_top
  import aff_pkg::*;
(
  // Core clock and reset (north edge, centre)
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // Events in, band b on ev_data[32b+31:32b] (south edge)
  input  logic [BANDS-1:0]              ev_valid,
  input  logic [BANDS*EVENT_WIDTH-1:0]  ev_data,
  output logic [BANDS-1:0]              ev_ready,

  // Filtered events out, two per beat (north edge, centre)
  output logic                          out_valid,
  output logic [63:0]                   out_data,
  output logic [1:0]                    out_keep,
  input  logic                          out_ready,

  // AHB-Lite register port on the fabric clock (west edge)
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          hsel,
  input  logic [11:0]                   haddr,
  input  logic [1:0]                    htrans,
  input  logic                          hwrite,
  input  logic [2:0]                    hsize,
  input  logic [31:0]                   hwdata,
  input  logic                          hready,
  output logic                          hreadyout,
  output logic                          hresp,
  output logic [31:0]                   hrdata,

  // Test (west edge)
  input  logic                          scan_mode,
  input  logic                          scan_en,
  input  logic [ALL_CHAINS-1:0]         scan_in,
  output logic [ALL_CHAINS-1:0]         scan_out,
  input  logic                          mbist_en,
  output logic                          mbist_done,
  output logic                          mbist_fail
);

  // Synchronized core reset
  logic                          core_reset_n;

  // Configuration
  logic                          cfg_filter_enable;
  logic [7:0]                    cfg_window_min;
  logic [3:0]                    cfg_neighbor_min;
  logic [7:0]                    cfg_tick_divider;
  logic [3:0]                    cfg_lock_at;
  logic [3:0]                    cfg_unlock_at;
  logic                          band_bypass;
  logic [7:0]                    band_window_min;
  logic [3:0]                    band_neighbor_min;
  logic [7:0]                    band_tick_divider;

  // Band links
  logic [BANDS-1:0]              fe_valid;
  logic [BANDS*EVENT_WIDTH-1:0]  fe_data;
  logic [BANDS-1:0]              fe_ready;
  logic [BANDS-1:0]              obs_valid;
  logic [BANDS*OBS_WIDTH-1:0]    obs_data;
  logic [BANDS-1:0]              obs_dropped;
  logic [BANDS-1:0]              broadcast_valid;
  logic [PRED_WIDTH-1:0]         broadcast_data;
  logic [BANDS-1:0]              pred_valid;
  logic [BANDS-1:0][PRED_WIDTH-1:0] pred_data;

  // Statistics
  logic [BANDS-1:0]              band_accepted;
  logic [BANDS-1:0]              band_suppressed;
  logic [BANDS-1:0]              band_invalid;
  logic [BANDS-1:0]              band_clearing;
  logic [BANDS-1:0]              stat_accepted;
  logic [BANDS-1:0]              stat_suppressed;
  logic [BANDS-1:0]              stat_invalid;
  logic [BANDS-1:0]              stat_clearing;
  logic                          estimator_clearing;
  logic                          clearing;

  // Observation issue to the estimator
  logic                          estimator_ready;
  logic                          issue_valid;
  logic [1:0]                    issue_band;
  logic [REGION_BITS-1:0]        issue_region;
  logic [EST_ADDR_BITS-1:0]      issue_address;
  logic [MAP_TIME_BITS-1:0]      issue_age;
  logic [TIME_BITS-1:0]          issue_time;

  // Memory BIST
  logic                          bist_active;
  logic                          bist_sram_enable;
  logic                          bist_memory_enable;
  logic                          bist_write;
  logic                          bist_read;
  logic [MAP_ADDR_BITS-1:0]      bist_address;
  logic                          bist_data;
  logic                          bist_check;
  logic                          band_bist_active;
  logic                          band_bist_sram_enable;
  logic                          band_bist_memory_enable;
  logic                          band_bist_write;
  logic                          band_bist_read;
  logic [MAP_ADDR_BITS-1:0]      band_bist_address;
  logic                          band_bist_data;
  logic                          band_bist_check;
  logic [4*BANDS-1:0]            band_bist_fail;
  logic [4*BANDS-1:0]            bist_fail;
  logic                          est_bist_enable;
  logic                          est_bist_read;
  logic [EST_ADDR_BITS-1:0]      est_bist_read_address;
  logic                          est_bist_write;
  logic [EST_ADDR_BITS-1:0]      est_bist_write_address;
  logic [EST_DATA_BITS-1:0]      est_bist_write_data;
  logic [EST_DATA_BITS-1:0]      est_read_data_a;
  logic [EST_DATA_BITS-1:0]      est_read_data_b;
  logic [17:0]                   mbist_fail_flags;

  // Core reset release
  aff_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  // Register port
  aff_registers u_registers (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .cfg_filter_enable (cfg_filter_enable),
    .cfg_window_min    (cfg_window_min),
    .cfg_neighbor_min  (cfg_neighbor_min),
    .cfg_tick_divider  (cfg_tick_divider),
    .cfg_lock_at       (cfg_lock_at),
    .cfg_unlock_at     (cfg_unlock_at),
    .stat_accepted     (stat_accepted),
    .stat_suppressed   (stat_suppressed),
    .stat_invalid      (stat_invalid),
    .stat_obs_dropped  (obs_dropped),
    .clearing          (clearing),
    .mbist_done        (mbist_done),
    .mbist_fail_flags  (mbist_fail_flags)
  );

  // Configuration to the bands
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      band_bypass <= 1'b0;
      band_window_min <= WINDOW_MIN_RESET;
      band_neighbor_min <= NEIGHBOR_MIN_RESET;
      band_tick_divider <= TICK_DIVIDER_RESET;
    end else begin
      band_bypass <= !cfg_filter_enable;
      band_window_min <= cfg_window_min;
      band_neighbor_min <= cfg_neighbor_min;
      band_tick_divider <= cfg_tick_divider;
    end
  end

  // Statistics from the bands
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stat_accepted <= '0;
      stat_suppressed <= '0;
      stat_invalid <= '0;
      stat_clearing <= '0;
    end else begin
      stat_accepted <= band_accepted;
      stat_suppressed <= band_suppressed;
      stat_invalid <= band_invalid;
      stat_clearing <= band_clearing;
    end
  end

  assign clearing = (stat_clearing != '0) || estimator_clearing;

  // Memory BIST controller
  aff_mbist_controller u_mbist (
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .mbist_en               (mbist_en),
    .mbist_active           (bist_active),
    .mbist_sram_enable      (bist_sram_enable),
    .mbist_memory_enable    (bist_memory_enable),
    .mbist_write            (bist_write),
    .mbist_read             (bist_read),
    .mbist_address          (bist_address),
    .mbist_data             (bist_data),
    .mbist_check            (bist_check),
    .band_fail              (bist_fail),
    .est_bist_enable        (est_bist_enable),
    .est_bist_read          (est_bist_read),
    .est_bist_read_address  (est_bist_read_address),
    .est_bist_write         (est_bist_write),
    .est_bist_write_address (est_bist_write_address),
    .est_bist_write_data    (est_bist_write_data),
    .est_read_data_a        (est_read_data_a),
    .est_read_data_b        (est_read_data_b),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail),
    .mbist_fail_flags       (mbist_fail_flags)
  );

  // BIST command bus to the bands and their results
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      band_bist_active <= 1'b0;
      band_bist_sram_enable <= 1'b0;
      band_bist_memory_enable <= 1'b0;
      band_bist_write <= 1'b0;
      band_bist_read <= 1'b0;
      band_bist_address <= '0;
      band_bist_data <= 1'b0;
      band_bist_check <= 1'b0;
      bist_fail <= '0;
    end else begin
      band_bist_active <= bist_active;
      band_bist_sram_enable <= bist_sram_enable;
      band_bist_memory_enable <= bist_memory_enable;
      band_bist_write <= bist_write;
      band_bist_read <= bist_read;
      band_bist_address <= bist_address;
      band_bist_data <= bist_data;
      band_bist_check <= bist_check;
      bist_fail <= band_bist_fail;
    end
  end

  // Observation ingress
  aff_obs_ingress u_obs_ingress (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
    .obs_dropped   (obs_dropped),
    .ready         (estimator_ready),
    .issue_valid   (issue_valid),
    .issue_band    (issue_band),
    .issue_region  (issue_region),
    .issue_address (issue_address),
    .issue_age     (issue_age),
    .issue_time    (issue_time)
  );

  // Estimator
  aff_estimator u_estimator (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .mbist_en           (mbist_en),
    .mbist_active       (bist_active),
    .lock_at            (cfg_lock_at),
    .unlock_at          (cfg_unlock_at),
    .obs_valid          (issue_valid),
    .obs_band           (issue_band),
    .obs_region         (issue_region),
    .obs_address        (issue_address),
    .obs_age            (issue_age),
    .obs_time           (issue_time),
    .ready              (estimator_ready),
    .clearing           (estimator_clearing),
    .pred_valid         (broadcast_valid),
    .pred_data          (broadcast_data),
    .bist_enable        (est_bist_enable),
    .bist_read          (est_bist_read),
    .bist_read_address  (est_bist_read_address),
    .bist_write         (est_bist_write),
    .bist_write_address (est_bist_write_address),
    .bist_write_data    (est_bist_write_data),
    .read_data_a        (est_read_data_a),
    .read_data_b        (est_read_data_b)
  );

  // Prediction registers above each band
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pred_valid <= '0;
    end else begin
      pred_valid <= broadcast_valid;
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_prediction
    logic pred_clock;

    aff_clock_gate u_pred_gate (
      .clock       (core_clk),
      .enable      (broadcast_valid[band]),
      .test_enable (scan_en),
      .gated_clock (pred_clock)
    );

    always_ff @(posedge pred_clock) begin
      pred_data[band] <= broadcast_data;
    end
  end

  // Merge
  aff_merge u_merge (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .fe_valid  (fe_valid),
    .fe_data   (fe_data),
    .fe_ready  (fe_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_keep  (out_keep),
    .out_ready (out_ready)
  );

  // Tie the top's own chains low until the flow inserts them
  assign scan_out[ALL_CHAINS-1 -: TOP_CHAINS] = '0;

  // Band 0
  aff_band u_band0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .band_index          (2'd0),
    .ev_valid            (ev_valid[0]),
    .ev_data             (ev_data[0*EVENT_WIDTH +: EVENT_WIDTH]),
    .ev_ready            (ev_ready[0]),
    .fe_valid            (fe_valid[0]),
    .fe_data             (fe_data[0*EVENT_WIDTH +: EVENT_WIDTH]),
    .fe_ready            (fe_ready[0]),
    .obs_valid           (obs_valid[0]),
    .obs_data            (obs_data[0*OBS_WIDTH +: OBS_WIDTH]),
    .pred_valid          (pred_valid[0]),
    .pred_data           (pred_data[0]),
    .cfg_bypass          (band_bypass),
    .cfg_window_min      (band_window_min),
    .cfg_neighbor_min    (band_neighbor_min),
    .cfg_tick_divider    (band_tick_divider),
    .stat_accepted       (band_accepted[0]),
    .stat_suppressed     (band_suppressed[0]),
    .stat_invalid        (band_invalid[0]),
    .stat_clearing       (band_clearing[0]),
    .mbist_active        (band_bist_active),
    .mbist_sram_enable   (band_bist_sram_enable),
    .mbist_memory_enable (band_bist_memory_enable),
    .mbist_write         (band_bist_write),
    .mbist_read          (band_bist_read),
    .mbist_address       (band_bist_address),
    .mbist_data          (band_bist_data),
    .mbist_check         (band_bist_check),
    .mbist_fail          (band_bist_fail[0*4 +: 4]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[0*BAND_CHAINS +: BAND_CHAINS]),
    .scan_out            (scan_out[0*BAND_CHAINS +: BAND_CHAINS])
  );

  // Band 1
  aff_band u_band1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .band_index          (2'd1),
    .ev_valid            (ev_valid[1]),
    .ev_data             (ev_data[1*EVENT_WIDTH +: EVENT_WIDTH]),
    .ev_ready            (ev_ready[1]),
    .fe_valid            (fe_valid[1]),
    .fe_data             (fe_data[1*EVENT_WIDTH +: EVENT_WIDTH]),
    .fe_ready            (fe_ready[1]),
    .obs_valid           (obs_valid[1]),
    .obs_data            (obs_data[1*OBS_WIDTH +: OBS_WIDTH]),
    .pred_valid          (pred_valid[1]),
    .pred_data           (pred_data[1]),
    .cfg_bypass          (band_bypass),
    .cfg_window_min      (band_window_min),
    .cfg_neighbor_min    (band_neighbor_min),
    .cfg_tick_divider    (band_tick_divider),
    .stat_accepted       (band_accepted[1]),
    .stat_suppressed     (band_suppressed[1]),
    .stat_invalid        (band_invalid[1]),
    .stat_clearing       (band_clearing[1]),
    .mbist_active        (band_bist_active),
    .mbist_sram_enable   (band_bist_sram_enable),
    .mbist_memory_enable (band_bist_memory_enable),
    .mbist_write         (band_bist_write),
    .mbist_read          (band_bist_read),
    .mbist_address       (band_bist_address),
    .mbist_data          (band_bist_data),
    .mbist_check         (band_bist_check),
    .mbist_fail          (band_bist_fail[1*4 +: 4]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1*BAND_CHAINS +: BAND_CHAINS]),
    .scan_out            (scan_out[1*BAND_CHAINS +: BAND_CHAINS])
  );

  // Band 2
  aff_band u_band2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .band_index          (2'd2),
    .ev_valid            (ev_valid[2]),
    .ev_data             (ev_data[2*EVENT_WIDTH +: EVENT_WIDTH]),
    .ev_ready            (ev_ready[2]),
    .fe_valid            (fe_valid[2]),
    .fe_data             (fe_data[2*EVENT_WIDTH +: EVENT_WIDTH]),
    .fe_ready            (fe_ready[2]),
    .obs_valid           (obs_valid[2]),
    .obs_data            (obs_data[2*OBS_WIDTH +: OBS_WIDTH]),
    .pred_valid          (pred_valid[2]),
    .pred_data           (pred_data[2]),
    .cfg_bypass          (band_bypass),
    .cfg_window_min      (band_window_min),
    .cfg_neighbor_min    (band_neighbor_min),
    .cfg_tick_divider    (band_tick_divider),
    .stat_accepted       (band_accepted[2]),
    .stat_suppressed     (band_suppressed[2]),
    .stat_invalid        (band_invalid[2]),
    .stat_clearing       (band_clearing[2]),
    .mbist_active        (band_bist_active),
    .mbist_sram_enable   (band_bist_sram_enable),
    .mbist_memory_enable (band_bist_memory_enable),
    .mbist_write         (band_bist_write),
    .mbist_read          (band_bist_read),
    .mbist_address       (band_bist_address),
    .mbist_data          (band_bist_data),
    .mbist_check         (band_bist_check),
    .mbist_fail          (band_bist_fail[2*4 +: 4]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2*BAND_CHAINS +: BAND_CHAINS]),
    .scan_out            (scan_out[2*BAND_CHAINS +: BAND_CHAINS])
  );

  // Band 3
  aff_band u_band3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .band_index          (2'd3),
    .ev_valid            (ev_valid[3]),
    .ev_data             (ev_data[3*EVENT_WIDTH +: EVENT_WIDTH]),
    .ev_ready            (ev_ready[3]),
    .fe_valid            (fe_valid[3]),
    .fe_data             (fe_data[3*EVENT_WIDTH +: EVENT_WIDTH]),
    .fe_ready            (fe_ready[3]),
    .obs_valid           (obs_valid[3]),
    .obs_data            (obs_data[3*OBS_WIDTH +: OBS_WIDTH]),
    .pred_valid          (pred_valid[3]),
    .pred_data           (pred_data[3]),
    .cfg_bypass          (band_bypass),
    .cfg_window_min      (band_window_min),
    .cfg_neighbor_min    (band_neighbor_min),
    .cfg_tick_divider    (band_tick_divider),
    .stat_accepted       (band_accepted[3]),
    .stat_suppressed     (band_suppressed[3]),
    .stat_invalid        (band_invalid[3]),
    .stat_clearing       (band_clearing[3]),
    .mbist_active        (band_bist_active),
    .mbist_sram_enable   (band_bist_sram_enable),
    .mbist_memory_enable (band_bist_memory_enable),
    .mbist_write         (band_bist_write),
    .mbist_read          (band_bist_read),
    .mbist_address       (band_bist_address),
    .mbist_data          (band_bist_data),
    .mbist_check         (band_bist_check),
    .mbist_fail          (band_bist_fail[3*4 +: 4]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3*BAND_CHAINS +: BAND_CHAINS]),
    .scan_out            (scan_out[3*BAND_CHAINS +: BAND_CHAINS])
  );

endmodule
