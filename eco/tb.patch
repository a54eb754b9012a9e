diff -ru a/tb/aff_model_pkg.sv b/tb/aff_model_pkg.sv
--- a/tb/aff_model_pkg.sv	2026-12-26 12:45:06.344957881 +0000
+++ b/tb/aff_model_pkg.sv	2026-12-26 12:52:22.849969146 +0000
@@ -23,6 +23,10 @@
   // Events taken after a configuration write's OKAY use the new setting; one cycle of margin
   localparam int CONFIG_SETTLE = 1;
 
+  // Lock thresholds after reset, as release 1.1's fixed rule
+  localparam int LOCK_AT_RESET = 4;
+  localparam int UNLOCK_AT_RESET = 4;
+
   // Observation FIFO depth, and the cycles after which an
   // observation of another band is surely out of its FIFO
   localparam int FIFO_SAFE_DEPTH = 4;
@@ -45,6 +49,7 @@
     longint latest;
     bit     known;
     bit     lock;
+    bit     lock_unsure;
     int     period;
     int     flash_edge;
     longint edge_time;
@@ -113,13 +118,25 @@
     longint config_until;
     longint current_cycle;
 
-    // Estimator, one entry per region of the whole array
+    // Estimator, one entry per region of the whole array. The stored lock flag is kept as the set of
+    // values it can have: both when an update may have met a LOCK write.
     int confidence [ALL_REGIONS];
     int period [ALL_REGIONS];
     int flash_edge [ALL_REGIONS];
     bit known [ALL_REGIONS];
+    bit may_be_locked [ALL_REGIONS];
+    bit may_be_unlocked [ALL_REGIONS];
     prediction_list history [ALL_REGIONS];
 
+    // Lock thresholds, and the pair before the last LOCK write
+    int lock_at;
+    int unlock_at;
+    int previous_lock_at;
+    int previous_unlock_at;
+    longint lock_from;
+    longint lock_until;
+    longint updates_done;
+
     // Recent observation cycles per band, for the FIFO bound
     longint arrivals [BANDS][$];
 
@@ -160,6 +177,7 @@
       blank.latest = -64'sd1000000000;
       blank.known = 1'b1;
       blank.lock = 1'b0;
+      blank.lock_unsure = 1'b0;
       blank.period = 0;
       blank.flash_edge = 0;
       blank.edge_time = 0;
@@ -172,7 +190,16 @@
         period[region] = 0;
         flash_edge[region] = 0;
         known[region] = 1'b1;
+        may_be_locked[region] = 1'b0;
+        may_be_unlocked[region] = 1'b1;
       end
+      lock_at = LOCK_AT_RESET;
+      unlock_at = UNLOCK_AT_RESET;
+      previous_lock_at = lock_at;
+      previous_unlock_at = unlock_at;
+      lock_from = -64'sd1000000;
+      lock_until = -64'sd1000000;
+      updates_done = cycle;
       divider = 100;
       window_min = 32;
       neighbor_min = 2;
@@ -203,6 +230,25 @@
       return current_cycle >= config_from && current_cycle <= config_until;
     endfunction
 
+    // A LOCK write starts and ends. An update that can meet the write may use either pair.
+    function void lock_starts(longint cycle, int new_lock_at, int new_unlock_at);
+      previous_lock_at = lock_at;
+      previous_unlock_at = unlock_at;
+      lock_at = new_lock_at;
+      unlock_at = new_unlock_at;
+      lock_from = cycle;
+      lock_until = 64'sd1 << 60;
+    endfunction
+
+    function void lock_ends(longint cycle);
+      lock_until = cycle + CONFIG_SETTLE;
+    endfunction
+
+    // Lock flag after an update, with hysteresis
+    function bit lock_law(int new_confidence, bit locked, int lock_level, int unlock_level);
+      return new_confidence >= lock_level || (locked && new_confidence >= unlock_level);
+    endfunction
+
     function longint local_now(int band, longint cycle);
       return local_time[band] + (cycle - reload_cycle[band]) / divider;
     endfunction
@@ -369,10 +415,11 @@
           states++;
           continue;
         end
-        if (!entry.lock) begin
+        if (!entry.lock || entry.lock_unsure) begin
           result |= judge(on, 1'b0, 0, 0, time16, own_age, neighbour_ages);
           states++;
-          continue;
+          if (!entry.lock)
+            continue;
         end
         since_latest = cycle - entry.latest;
         since_earliest = cycle - entry.earliest + 4;
@@ -444,6 +491,9 @@
       int old_period;
       int level;
       bit drop_possible;
+      bit was_locked;
+      bit was_unlocked;
+      bit either_pair;
       prediction_t entry;
       prediction_t previous;
       prediction_list list;
@@ -475,7 +525,29 @@
         end else begin
           confidence[slot]--;
         end
+
+        // Lock flag from every stored flag and threshold pair that the update can have used
+        either_pair = cycle <= lock_until && cycle + BROADCAST_LATEST + 8 * level >= lock_from;
+        was_locked = may_be_locked[slot];
+        was_unlocked = may_be_unlocked[slot];
+        may_be_locked[slot] = 1'b0;
+        may_be_unlocked[slot] = 1'b0;
+        for (int pair = 0; pair < 2; pair++) begin
+          if (pair == 1 && !either_pair)
+            continue;
+          for (int stored = 0; stored < 2; stored++) begin
+            if (stored == 1 ? !was_locked : !was_unlocked)
+              continue;
+            if (lock_law(confidence[slot], stored[0], pair == 0 ? lock_at : previous_lock_at,
+                         pair == 0 ? unlock_at : previous_unlock_at))
+              may_be_locked[slot] = 1'b1;
+            else
+              may_be_unlocked[slot] = 1'b1;
+          end
+        end
       end
+      if (cycle + BROADCAST_LATEST + 8 * level > updates_done)
+        updates_done = cycle + BROADCAST_LATEST + 8 * level;
 
       previous = list.entries[list.entries.size() - 1];
       entry.earliest = cycle + BROADCAST_EARLIEST;
@@ -485,7 +557,8 @@
       if (entry.latest < previous.latest)
         entry.latest = previous.latest;
       entry.known = known[slot];
-      entry.lock = confidence[slot] >= 4;
+      entry.lock = may_be_locked[slot];
+      entry.lock_unsure = may_be_locked[slot] && may_be_unlocked[slot];
       entry.period = period[slot];
       entry.flash_edge = flash_edge[slot];
       entry.edge_time = time_abs - ((time16 - flash_edge[slot]) & 16'hFFFF);
diff -ru a/tb/aff_tb.sv b/tb/aff_tb.sv
--- a/tb/aff_tb.sv	2026-12-26 12:45:06.345185738 +0000
+++ b/tb/aff_tb.sv	2026-12-26 12:52:22.850909480 +0000
@@ -12,6 +12,7 @@
   localparam logic [11:0] REG_WINDOW = 12'h00C;
   localparam logic [11:0] REG_TICK = 12'h010;
   localparam logic [11:0] REG_MBIST_FAIL = 12'h014;
+  localparam logic [11:0] REG_LOCK = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h4146_0100;
 
   // Counters of band b at 0x100 + 16b + 4k
@@ -210,6 +211,7 @@
   logic [1:0]  waiting_keep;
   int     errors;
   string  test_name;
+  longint test_start;
   longint cycle_limit;
   int     out_ready_percent;
   int     host_wait_states;
@@ -299,12 +301,13 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    test_start = 0;
     cycle_limit = 200000;
   end
 
-  // Watchdog
+  // Watchdog, per test of the run
   always @(posedge core_clk) begin
-    if (cycle > cycle_limit) begin
+    if (cycle - test_start > cycle_limit) begin
       fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
       finish_bench();
     end
@@ -882,6 +885,18 @@
     model.config_ends(cycle);
   endtask
 
+  // LOCK write. Updates still in flight finish first, so that only observations made from here
+  // to the write's OKAY can meet either pair of thresholds.
+  task automatic set_lock(logic [31:0] value);
+    longint settled;
+    model.lock_starts(cycle, int'(value[3:0]), int'(value[7:4]));
+    settled = model.updates_done;
+    while (cycle < settled)
+      @(posedge core_clk);
+    host_write(REG_LOCK, value);
+    model.lock_ends(cycle);
+  endtask
+
   task automatic set_filter(bit enable);
     model.config_starts(cycle);
     model.filter_enable = enable;
@@ -1020,6 +1035,53 @@
 
 `include "aff_tb_tests.svh"
 
+  // Forget the stimulus of the last test, so that the next one starts from power-up
+  task automatic clear_stimulus();
+    driving = 1'b0;
+    judging = 1'b0;
+    sources.delete();
+    for (int band = 0; band < 4; band++) begin
+      pending[band].delete();
+      background_permille[band] = 0;
+      background_on_permille[band] = 500;
+      background_mode[band] = BACKGROUND_AWAY;
+      background_rows_mask[band] = 4'b1111;
+      sweep_position[band] = 0;
+      sweep_skip_from[band] = 0;
+      sweep_skip_to[band] = 0;
+      for (int row = 0; row < 240; row++)
+        for (int word = 0; word < 16; word++)
+          near_source[band][row][word] = 1'b0;
+    end
+    out_ready_percent = 100;
+    measure_latency = 1'b0;
+    window_open = 1'b0;
+    window_handshakes = 0;
+    background_passed = 0;
+    background_suppressed = 0;
+    background_either = 0;
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "flicker": test_flicker();
+      "hazards": test_hazards();
+      "aging": test_aging();
+      "regs": test_regs();
+      "resets": test_resets();
+      "mbist_pass": test_mbist(1'b0);
+      "mbist_fault": test_mbist(1'b1);
+      "errors": test_errors();
+      "table": test_table();
+      "stall": test_stall();
+      "hysteresis": test_hysteresis();
+      "saturation": test_saturation();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     model = new();
     cycle = 0;
@@ -1087,21 +1149,27 @@
         void'($urandom(seed));
     end
     note($sformatf("test %s, core clock %0.2f ns", test_name, core_period));
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "flicker": test_flicker();
-      "hazards": test_hazards();
-      "aging": test_aging();
-      "regs": test_regs();
-      "resets": test_resets();
-      "mbist_pass": test_mbist(1'b0);
-      "mbist_fault": test_mbist(1'b1);
-      "errors": test_errors();
-      "table": test_table();
-      "stall": test_stall();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Run each test of a comma-separated list in turn, each from power-up
+    begin
+      string names[$];
+      int from;
+      from = 0;
+      for (int index = 0; index <= test_name.len(); index++)
+        if (index == test_name.len() || test_name[index] == ",") begin
+          names.push_back(test_name.substr(from, index - 1));
+          from = index + 1;
+        end
+      foreach (names[index]) begin
+        if (index > 0) begin
+          note($sformatf("test %s done with %0d errors so far; test %s from power-up", names[index - 1], errors,
+                         names[index]));
+          clear_stimulus();
+        end
+        test_start = cycle;
+        run_test(names[index]);
+      end
+    end
     finish_bench();
   end
 
diff -ru a/tb/aff_tb_tests.svh b/tb/aff_tb_tests.svh
--- a/tb/aff_tb_tests.svh	2026-12-26 12:45:06.345523131 +0000
+++ b/tb/aff_tb_tests.svh	2026-12-26 14:35:44.478952564 +0000
@@ -589,6 +589,7 @@
     host_expect(REG_WINDOW, 32'h220, 32'hFFFF_FFFF, "WINDOW");
     host_expect(REG_TICK, 32'h64, 32'hFFFF_FFFF, "TICK");
     host_expect(REG_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, "MBIST_FAIL");
+    host_expect(REG_LOCK, 32'h44, 32'hFFFF_FFFF, "LOCK");
     for (int band = 0; band < 4; band++)
       for (int kind = 0; kind < 4; kind++)
         host_expect(counter_address(band, kind), 32'h0, 32'hFFFF_FFFF, "counter");
@@ -609,6 +610,12 @@
     host_write(REG_CONTROL, 32'hFFFF_FFFE);
     host_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
     host_write(REG_CONTROL, 32'h1);
+    set_lock(32'hFFFF_FF14);
+    host_expect(REG_LOCK, 32'h14, 32'hFFFF_FFFF, "LOCK");
+
+    // Restore the reset thresholds, so that the traffic below locks as in release 1.1
+    set_lock(32'h44);
+    host_expect(REG_LOCK, 32'h44, 32'hFFFF_FFFF, "LOCK restored");
     host_write(REG_ID, 32'h0);
     host_write(REG_STATUS, 32'hFFFF_FFFF);
     host_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
@@ -616,7 +623,7 @@
     host_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
     host_expect(REG_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, "MBIST_FAIL after a write");
     for (int index = 0; index < 6; index++) begin
-      address = (index == 0) ? 12'h018 : (index == 1) ? 12'h0FC : (index == 2) ? 12'h140 :
+      address = (index == 0) ? 12'h01C : (index == 1) ? 12'h0FC : (index == 2) ? 12'h140 :
                 (index == 3) ? 12'h200 : (index == 4) ? 12'h804 : 12'hFFC;
       host_write(address, 32'hDEAD_BEEF);
       host_expect(address, 32'h0, 32'hFFFF_FFFF, "unmapped");
@@ -624,6 +631,7 @@
     host_expect(REG_WINDOW, 32'h5A7, 32'hFFF, "WINDOW after unmapped writes");
     host_expect(REG_TICK, 32'h37, 32'hFF, "TICK after unmapped writes");
     host_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after unmapped writes");
+    host_expect(REG_LOCK, 32'h44, 32'hFFFF_FFFF, "LOCK after unmapped writes");
 
     note("regs: transfers other than a word get an error response and change nothing");
     for (int size = 0; size < 8; size++) begin
@@ -1335,3 +1343,362 @@
     check_rates(0.99);
     report_verdicts(0.2);
   endtask
+
+  // ------------------------------------------------------------------
+  // Lock hysteresis: LOCK thresholds, the stored lock flag and LOCK writes
+
+  // A region's script, one character per beat from its first beat on:
+  //   A  a flash of the region's own pixel, an observation from the second flash on
+  //   a  the same, then an inconsistent observation in the next slot
+  //   I  an inconsistent observation, just ahead of the beat, so that the maintenance advances
+  //      of the old edge it broadcasts are done by the next probe
+  //   i  the same, then an observation of a fresh pixel in the next slot
+  //   .  nothing
+  // The confidence and lock flag (L or U) expected after each beat follow, with - for no check.
+  class lock_case;
+    int    band;
+    int    region;
+    int    first_beat;
+    string steps;
+    string confidences;
+    string locks;
+    int    singles;
+    int    probe_beats[$];
+    int    probe_tallies[$];
+    string seen;
+
+    function new(int band_index, int region_index, int beat, string script, string confidence_text, string lock_text);
+      band = band_index;
+      region = region_index;
+      first_beat = beat;
+      steps = script;
+      confidences = confidence_text;
+      locks = lock_text;
+      singles = 0;
+      seen = "";
+    endfunction
+
+    function int row_base();
+      return 20 * (region / 4);
+    endfunction
+
+    function int column_base();
+      return 20 * (region % 4);
+    endfunction
+  endclass
+
+  function automatic lock_case lock_script(int band, int region, int beat, string script, string confidence_text,
+                                          string lock_text);
+    lock_case made;
+    made = new(band, region, beat, script, confidence_text, lock_text);
+    return made;
+  endfunction
+
+  // A beat of 63 map steps, so that the flashes' ages come out exact, an inconsistent period half as
+  // long again, and the period of a fresh start
+  localparam real LOCK_BEAT = 504.0;
+  localparam real LOCK_INCONSISTENT = 760.0;
+  localparam real LOCK_FRESH = 600.0;
+
+  function automatic real beat_time(real origin, int beat, int band);
+    return origin + LOCK_BEAT * real'(beat) + 40.0 * real'(band);
+  endfunction
+
+  // Two ON events on a pixel used for nothing else, the second making the observation
+  function automatic void single_pair(lock_case script, real gap, real at_us);
+    int row;
+    int column;
+    if (script.singles < 4) begin
+      row = script.row_base() + 4;
+      column = script.column_base() + 5 * script.singles + 2;
+    end else begin
+      row = script.row_base() + 19;
+      column = script.column_base() + 5 * (script.singles - 4) + 2;
+    end
+    script.singles++;
+    insert_pending(script.band, new_item(row, column, 1'b1, SOURCE_PROBE, at_us - gap));
+    insert_pending(script.band, new_item(row, column, 1'b1, SOURCE_PROBE, at_us));
+  endfunction
+
+  // Queue every flash and observation of a script
+  function automatic void queue_script(lock_case script, real origin);
+    real at_us;
+    for (int index = 0; index < script.steps.len(); index++) begin
+      at_us = beat_time(origin, script.first_beat + index, script.band);
+      case (script.steps[index])
+        "A", "a": begin
+          insert_pending(script.band, new_item(script.row_base() + 1, script.column_base() + 1, 1'b1, SOURCE_PROBE, at_us));
+          if (script.steps[index] == "a")
+            single_pair(script, LOCK_INCONSISTENT, at_us);
+        end
+        "I", "i": begin
+          single_pair(script, LOCK_INCONSISTENT, at_us - 20.0);
+          if (script.steps[index] == "i")
+            single_pair(script, LOCK_FRESH, at_us - 20.0);
+        end
+        default: ;
+      endcase
+    end
+  endfunction
+
+  // Three fresh pixels of one word just ahead of the region's next predicted edge. The first has no
+  // neighbour and passes; the other two are suppressed exactly when the region is locked.
+  task automatic lock_probe(lock_case script, int beat);
+    bit lock;
+    int period;
+    real edge_us;
+    int slot;
+    int tally;
+    int row;
+    int column;
+    model_prediction(script.band, script.region, lock, period, edge_us);
+    while (edge_us - 40.0 < bench_time + 10.0)
+      edge_us += real'(period);
+    slot = script.probe_beats.size();
+    row = script.row_base() + 7 + 3 * (slot / 4);
+    column = script.column_base() + 5 * (slot % 4);
+    tally = new_tally(script.band);
+    script.probe_beats.push_back(beat);
+    script.probe_tallies.push_back(tally);
+    insert_pending(script.band, new_item(row, column, 1'b1, SOURCE_PROBE, edge_us - 40.0));
+    insert_pending(script.band, new_item(row, column + 1, 1'b1, tally, edge_us - 36.0));
+    insert_pending(script.band, new_item(row, column + 2, 1'b1, tally, edge_us - 32.0));
+  endtask
+
+  // Run the scripts beat by beat, with LOCK writes ahead of the beats given
+  task automatic run_lock_scripts(lock_case scripts[$], int write_beats[$], logic [31:0] write_values[$]);
+    lock_case script;
+    real origin;
+    int beats;
+    int index;
+    int slot;
+    string expected;
+    string flag;
+    origin = 8.0 * $floor((bench_time + 1000.0) / 8.0) + 1.0;
+    beats = 0;
+    foreach (scripts[number]) begin
+      script = scripts[number];
+      queue_script(script, origin);
+      if (script.first_beat + script.steps.len() > beats)
+        beats = script.first_beat + script.steps.len();
+    end
+    for (int beat = 0; beat < beats; beat++) begin
+      foreach (write_beats[number])
+        if (write_beats[number] == beat) begin
+          wait_until_time(beat_time(origin, beat, 0) - 150.0);
+          set_lock(write_values[number]);
+          host_expect(REG_LOCK, write_values[number], 32'hFFFF_FFFF, "LOCK");
+          note($sformatf("hysteresis: LOCK %02h from beat %0d", write_values[number], beat));
+        end
+
+      // Check the model once the beat's observations are in, then probe
+      wait_until_time(beat_time(origin, beat, 0) + 200.0);
+      foreach (scripts[number]) begin
+        script = scripts[number];
+        index = beat - script.first_beat;
+        if (index < 0 || index >= script.steps.len())
+          continue;
+        if (script.locks[index] == "-")
+          continue;
+        slot = script.band * BAND_REGIONS + script.region;
+        flag = model.may_be_unlocked[slot] ? (model.may_be_locked[slot] ? "?" : "U") : "L";
+        script.seen = {script.seen, $sformatf(" %0d%s", model.confidence[slot], flag)};
+        expected = $sformatf("%0d%s", script.confidences[index] - "0", script.locks.substr(index, index));
+        if ($sformatf("%0d%s", model.confidence[slot], flag) != expected)
+          fail($sformatf("hysteresis: model holds band %0d region %0d at confidence %0d, lock %s after beat %0d, %s expected",
+                         script.band, script.region, model.confidence[slot], flag, beat, expected));
+        lock_probe(script, beat);
+      end
+    end
+    wait_until_time(beat_time(origin, beats, 0) + 600.0);
+    drain(200);
+  endtask
+
+  // Each probe against the script, with no verdict left to the bench
+  task automatic check_lock_scripts(lock_case scripts[$]);
+    lock_case script;
+    flicker_source tally;
+    int beat;
+    bit locked;
+    string outcome;
+    foreach (scripts[number]) begin
+      script = scripts[number];
+      outcome = "";
+      for (int probe = 0; probe < script.probe_tallies.size(); probe++) begin
+        tally = sources[script.probe_tallies[probe]];
+        beat = script.probe_beats[probe];
+        locked = script.locks[beat - script.first_beat] == "L";
+        outcome = {outcome, tally.on_suppressed == 2 ? " L" : tally.on_passed == 2 ? " U" : " ?"};
+        if (tally.unresolved != 0)
+          fail($sformatf("hysteresis: band %0d region %0d, beat %0d: the model left %0d verdicts open", script.band,
+                         script.region, beat, tally.unresolved));
+        if (locked ? (tally.on_suppressed != 2 || tally.on_passed != 0) : (tally.on_passed != 2 || tally.on_suppressed != 0))
+          fail($sformatf("hysteresis: band %0d region %0d, beat %0d: %0d probe events suppressed and %0d passed, the region should be %s",
+                         script.band, script.region, beat, tally.on_suppressed, tally.on_passed,
+                         locked ? "locked" : "unlocked"));
+      end
+      note($sformatf("hysteresis: band %0d region %0d from beat %0d, model%s, filter%s", script.band, script.region,
+                     script.first_beat, script.seen, outcome));
+    end
+  endtask
+
+  task automatic test_hysteresis();
+    lock_case scripts[$];
+    int write_beats[$];
+    logic [31:0] write_values[$];
+    cycle_limit = 90000;
+    start_up(1'b0);
+    wait_sweep();
+    set_divider(2);
+    set_window(32, 1);
+    note("hysteresis: regions lock and unlock under five LOCK settings, one flash or observation a beat of 504 us");
+
+    // LOCK 0x14: hold through three inconsistent observations, forwarding both ways, a write while locked,
+    // and a region whose updates follow another region's locked one
+    write_beats.push_back(0);
+    write_values.push_back(32'h14);
+    scripts.push_back(lock_script(0, 5, 0, "AAAAAIIII", "-12343210", "-UUULLLLU"));
+    scripts.push_back(lock_script(1, 5, 0, "AAAAaIIi", "-1233211", "-UUULLLU"));
+    scripts.push_back(lock_script(2, 5, 0, "AAAAAII....I", "-123432---21", "-UUULLL---LU"));
+    scripts.push_back(lock_script(3, 5, 4, "AAAA", "-123", "-UUU"));
+
+    // LOCK 0x44, the reset value, under which the same sequence unlocks at once, and an unlocked region
+    // that keeps its flag when LOCK 0x40 is written
+    write_beats.push_back(10);
+    write_values.push_back(32'h44);
+    scripts.push_back(lock_script(0, 6, 10, "AAAAAIIII", "-12343210", "-UUULUUUU"));
+    scripts.push_back(lock_script(1, 6, 12, "AAAAAI...I", "-12343--32", "-UUULU--UL"));
+
+    // LOCK 0x40: every update locks
+    write_beats.push_back(20);
+    write_values.push_back(32'h40);
+    scripts.push_back(lock_script(2, 6, 20, "AAAAAIIII", "-12343210", "-LLLLLLLL"));
+
+    // LOCK 0x62: unlock_at above lock_at, so no hysteresis at lock_at 2
+    write_beats.push_back(30);
+    write_values.push_back(32'h62);
+    scripts.push_back(lock_script(3, 6, 30, "AAAAAIIII", "-12343210", "-ULLLLLUU"));
+
+    // LOCK 0x04: locked down to confidence 0 and through a fresh start of the region
+    write_beats.push_back(40);
+    write_values.push_back(32'h04);
+    scripts.push_back(lock_script(3, 7, 40, "AAAAAIIIII", "-123432101", "-UUULLLLLL"));
+
+    // Then a core reset, and the regions that LOCK 0x04 and 0x40 left locked start unlocked under 0x04
+    for (int part = 0; part < 2; part++) begin
+      if (part == 1) begin
+        note("hysteresis: core reset; the sweep clears every stored lock flag");
+        core_reset(100.0);
+        wait_sweep();
+        host_expect(REG_LOCK, 32'h44, 32'hFFFF_FFFF, "LOCK after a core reset");
+        set_divider(2);
+        set_window(32, 1);
+        scripts.delete();
+        scripts.push_back(lock_script(3, 7, 0, "AA", "-1", "-U"));
+        scripts.push_back(lock_script(2, 6, 0, "AA", "-1", "-U"));
+        scripts.push_back(lock_script(1, 6, 0, "AA", "-1", "-U"));
+        write_beats.delete();
+        write_values.delete();
+        write_beats.push_back(0);
+        write_values.push_back(32'h04);
+      end
+      run_lock_scripts(scripts, write_beats, write_values);
+      check_lock_scripts(scripts);
+      check_counters();
+      report_verdicts(0.0);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Counter saturation in every band and kind
+
+  function automatic longint counter_tally(int band, int kind);
+    case (kind)
+      COUNT_ACCEPTED: return model.accepted[band];
+      COUNT_SUPPRESSED: return suppressed_count[band];
+      COUNT_INVALID: return model.invalid[band];
+      default: return 0;
+    endcase
+  endfunction
+
+  // Locked sources on fresh pixels of their regions, large flashes in every band at once between
+  // their ON and OFF events, and invalid events
+  task automatic saturation_round(int round);
+    flicker_source source;
+    real first;
+    real burst_start;
+    first = 500.0 * $ceil((bench_time + 100.0 - 200.0) / 500.0) + 200.0;
+    burst_start = 500.0 * $ceil((bench_time + 200.0 - 345.0) / 500.0) + 345.0;
+    for (int band = 0; band < 4; band++) begin
+      source = flicker(band, 500.0, first + 30.0 * band, 26 + 3 * round, 22, 2, 3, 200.0, 8.0, -1.0);
+      source.stop = burst_start + 4000.0;
+      source = flicker(band, 1000.0, burst_start, 222 + 4 * round, 2, 3, 8, 0.0, 0.0, -1.0);
+      source.stop = burst_start + 4000.0;
+      for (int index = 0; index < 12; index++)
+        invalid_event(band, 240 + index, 80 * band + 7 * index, index % 2, bench_time + 150.0 + 310.0 * real'(index));
+
+      // Background events away from the sources, which the model decides exactly, unlike the large flashes
+      // in regions whose observations were dropped
+      background_permille[band] = 150;
+      background_on_permille[band] = 300;
+    end
+    wait_until_time(burst_start + 4200.0);
+    stop_sources();
+    drain(200);
+  endtask
+
+  task automatic test_saturation();
+    longint to_go [4];
+    longint base [4][4];
+    longint counted;
+    longint value;
+    logic [31:0] data;
+    string names [4];
+    cycle_limit = 40000;
+    names = '{"ACCEPTED", "SUPPRESSED", "INVALID", "OBS_DROPPED"};
+    to_go = '{40, 10, 6, 3};
+    start_up(1'b0);
+    wait_sweep();
+    set_divider(1);
+    note("saturation: every counter written near 0xFFFF_FFFF, then driven past it by events of its kind");
+
+    // Lock a 500 Hz source in every band, for suppressed events
+    for (int band = 0; band < 4; band++)
+      void'(flicker(band, 500.0, 200.0 + 30.0 * band, 23, 22, 2, 3, 200.0, 8.0, 0.9));
+    wait_until_time(3000.0);
+    stop_sources();
+    drain(100);
+
+    // Round 0 starts each counter just below the top. Round 1 writes the saturated counters, which must
+    // load and count on, and repeats the traffic to show that it makes more drops than round 0 needed.
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1)
+        note("saturation: writes to the saturated counters, then the same traffic again");
+      for (int band = 0; band < 4; band++)
+        for (int kind = 0; kind < 4; kind++) begin
+          value = (round == 0) ? 64'hFFFF_FFFF - to_go[kind] : 64'h0000_1000 + 64'(256 * band + 16 * kind);
+          write_counter(band, kind, value);
+          host_expect(counter_address(band, kind), 32'(value), 32'hFFFF_FFFF, $sformatf("%s_%0d written", names[kind], band));
+          base[band][kind] = counter_tally(band, kind);
+        end
+      saturation_round(round);
+      check_counters();
+      for (int band = 0; band < 4; band++)
+        for (int kind = 0; kind < 4; kind++) begin
+          host_read(counter_address(band, kind), data);
+          counted = (kind == COUNT_DROPPED) ? longint'(data) - counter_written[band][kind]
+                                            : counter_tally(band, kind) - base[band][kind];
+          if (round == 0 && data != 32'hFFFF_FFFF)
+            fail($sformatf("saturation: %s_%0d reads %08h, saturated value expected", names[kind], band, data));
+          if (round == 0 && kind != COUNT_DROPPED)
+            note($sformatf("saturation: %s_%0d counted %0d events from %0d below the top", names[kind], band, counted,
+                           to_go[kind]));
+          if (round == 1 && kind == COUNT_DROPPED)
+            note($sformatf("saturation: OBS_DROPPED_%0d counted %0d drops in round 1", band, counted));
+          if ((round == 0) != (kind == COUNT_DROPPED) && counted < 2 * to_go[kind])
+            fail($sformatf("saturation: %s_%0d counted %0d events in round %0d, at least %0d wanted", names[kind], band,
+                           counted, round, 2 * to_go[kind]));
+        end
+    end
+    report_verdicts(0.2);
+  endtask
