// Band partition

module aff_band
  import aff_pkg::*;
(
  // Clock, reset and identity (north edge)
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [1:0]              band_index,

  // Events in (south edge)
  input  logic                    ev_valid,
  input  logic [EVENT_WIDTH-1:0]  ev_data,
  output logic                    ev_ready,

  // Filtered events out (north edge)
  output logic                    fe_valid,
  output logic [EVENT_WIDTH-1:0]  fe_data,
  input  logic                    fe_ready,

  // Period observations to the estimator
  output logic                    obs_valid,
  output logic [OBS_WIDTH-1:0]    obs_data,

  // Prediction broadcast from the estimator
  input  logic                    pred_valid,
  input  logic [PRED_WIDTH-1:0]   pred_data,

  // Configuration, quasi-static in the core domain
  input  logic                    cfg_bypass,
  input  logic [7:0]              cfg_window_min,
  input  logic [3:0]              cfg_neighbor_min,
  input  logic [7:0]              cfg_tick_divider,

  // Statistics pulses, one cycle each
  output logic                    stat_accepted,
  output logic                    stat_suppressed,
  output logic                    stat_invalid,
  output logic                    stat_clearing,

  // Memory BIST command bus and result
  input  logic                    mbist_active,
  input  logic                    mbist_sram_enable,
  input  logic                    mbist_memory_enable,
  input  logic                    mbist_write,
  input  logic                    mbist_read,
  input  logic [MAP_ADDR_BITS-1:0] mbist_address,
  input  logic                    mbist_data,
  input  logic                    mbist_check,
  output logic [3:0]              mbist_fail,

  // Scan
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [BAND_CHAINS-1:0]  scan_in,
  output logic [BAND_CHAINS-1:0]  scan_out
);

  localparam int STEP_BITS = TIME_BITS - 3;
  localparam int NEAR_PIXELS = 4 * PIXELS_PER_WORD;
  localparam int FORWARD_COPIES = 4;

  // Reset and slot phase
  logic reset_n;
  logic read_half;
  logic running;
  logic bist_busy;

  // North-edge input registers
  logic                      bypass;
  logic [7:0]                window_min;
  logic [3:0]                neighbor_min;
  logic [7:0]                tick_divider;
  logic                      broadcast;
  logic [PRED_WIDTH-1:0]     broadcast_data;
  logic                      bist_active;
  logic                      bist_sram_enable;
  logic                      bist_memory_enable;
  logic                      bist_write;
  logic                      bist_read;
  logic [MAP_ADDR_BITS-1:0]  bist_address;
  logic                      bist_data;
  logic                      bist_check;

  // Clear sweep
  logic                      sweep_active;
  logic [MAP_ADDR_BITS-1:0]  sweep_address;
  logic                      sweep_write;

  // Input stage
  logic                      accept;
  logic [3:0]                occupancy;
  logic                      s0_valid;
  logic [EVENT_WIDTH-1:0]    s0_event;
  logic                      in_band;
  logic [1:0]                bank;
  logic [2:0]                slot;
  logic [REGION_BITS-1:0]    region;
  logic [3:0]                read_banks;
  logic [3:0][MAP_ADDR_BITS-1:0] read_address;
  logic [3:0]                event_banks;
  logic [TIME_BITS-1:0]      local_time;
  logic [TIME_BITS-1:0]      event_time;
  logic [TIME_BITS-1:0]      scrub_time;
  logic [TIMESTAMP_BITS-1:0] time_advance;

  // Scrubber
  logic [3:0]                scrub_issue;
  logic [3:0][MAP_ADDR_BITS-1:0] scrub_pointer;
  logic [3:0]                scrub_access;
  logic [3:0]                scrub_write;
  logic                      take;

  // Banks
  logic [3:0]                bank_read;
  logic [3:0][MAP_ADDR_BITS-1:0] bank_read_address;
  logic [3:0][MAP_DATA_BITS-1:0] bank_read_data;
  logic [3:0]                bank_write_load;
  logic [3:0][MAP_ADDR_BITS-1:0] bank_write_address;
  logic [3:0]                bank_bist_enabled;
  logic [3:0]                bank_bist_mismatch;

  // Write in flight
  logic                      forward_valid;
  logic [1:0]                forward_bank;
  logic [MAP_ADDR_BITS-1:0]  forward_address;
  logic [MAP_DATA_BITS-1:0]  forward_word;
  logic                      forward_clock;
  logic                      forward_load;

  // S1
  logic                      s1_valid;
  logic                      s1_in_band;
  logic [EVENT_WIDTH-1:TIMESTAMP_BITS] s1_location;
  logic [TIME_BITS-1:0]      s1_time;
  logic [1:0]                s1_bank;
  logic [2:0]                s1_slot;
  logic [REGION_BITS-1:0]    s1_region;
  logic [3:0]                s1_read_banks;
  logic [3:0][MAP_ADDR_BITS-1:0] s1_address;

  // S2
  logic                      s2_valid;
  logic                      s2_in_band;
  logic [EVENT_WIDTH-1:TIMESTAMP_BITS] s2_location;
  logic [TIME_BITS-1:0]      s2_time;
  logic [1:0]                s2_bank;
  logic [2:0]                s2_slot;
  logic [REGION_BITS-1:0]    s2_region;
  logic [3:0]                s2_read_banks;
  logic [MAP_ADDR_BITS-1:0]  s2_own_address;
  logic [3:0][FORWARD_COPIES-1:0] s2_forward;
  logic [3:0]                s2_update;
  logic [3:0][STEP_BITS-1:0] s2_step;
  logic                      s2_lock;
  logic [PERIOD_BITS-1:0]    s2_period;
  logic [TIME_BITS-1:0]      s2_edge;

  // S3
  logic [3:0][PIXELS_PER_WORD-1:0][STEP_BITS-1:0] word_age;
  logic [3:0][PIXELS_PER_WORD-1:0] word_live;
  logic [3:0][MAP_DATA_BITS-1:0] new_word;
  logic [PIXELS_PER_WORD-1:0] own_live;
  logic [PIXELS_PER_WORD-1:0][STEP_BITS-1:0] own_age;
  logic [MAP_TIME_BITS-1:0]  own_pixel_age;
  logic [10:0]               window;
  logic [7:0]                near_limit;
  logic [NEAR_PIXELS-1:0]    near;
  logic                      s3_valid;
  logic                      s3_in_band;
  logic [EVENT_WIDTH-1:TIMESTAMP_BITS] s3_location;
  logic [TIME_BITS-1:0]      s3_time;
  logic [REGION_BITS-1:0]    s3_region;
  logic                      s3_lock;
  logic [PERIOD_BITS-1:0]    s3_period;
  logic [10:0]               s3_window;
  logic                      s3_own_live;
  logic [MAP_TIME_BITS-1:0]  s3_own_age;
  logic [NEAR_PIXELS-1:0]    s3_near;
  logic signed [TIME_BITS-1:0] phase;
  logic signed [TIME_BITS-1:0] half_period;
  logic signed [TIME_BITS-1:0] s3_phase;
  logic                      s3_late;
  logic                      s3_early;

  // S4
  logic signed [17:0]        period;
  logic signed [17:0]        period_ticks;
  logic signed [17:0]        correction;
  logic signed [17:0]        correction_next;
  logic signed [17:0]        on_phase;
  logic [3:0]                neighbours;
  logic                      s4_valid;
  logic                      s4_in_band;
  logic [EVENT_WIDTH-1:TIMESTAMP_BITS] s4_location;
  logic [TIME_BITS-1:0]      s4_time;
  logic [REGION_BITS-1:0]    s4_region;
  logic                      s4_lock;
  logic                      s4_own_live;
  logic [MAP_TIME_BITS-1:0]  s4_own_age;
  logic [3:0]                s4_neighbours;
  logic signed [TIME_BITS-1:0] s4_phase;
  logic signed [TIME_BITS-1:0] s4_period_error;
  logic signed [17:0]        s4_on_phase;
  logic signed [17:0]        s4_on_phase_next;
  logic signed [TIME_BITS-1:0] s4_half_low;
  logic signed [11:0]        s4_window;
  logic signed [11:0]        s4_window_low;

  // S5
  logic                      phase_in;
  logic                      period_in;
  logic                      on_low;
  logic                      on_in;
  logic                      suppress;
  logic                      s5_valid;
  logic                      s5_output;
  logic                      s5_suppress;
  logic                      s5_observe;
  logic [EVENT_WIDTH-1:TIMESTAMP_BITS] s5_location;
  logic [TIME_BITS-1:0]      s5_time;
  logic [REGION_BITS-1:0]    s5_region;
  logic [MAP_TIME_BITS-1:0]  s5_age;

  // BIST result
  logic [3:0]                bist_fail;
  logic [1:0]                band_number;

  // Synchronize the reset
  aff_reset_sync u_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n)
  );

  // Register the top's signals at the north edge
  always_ff @(posedge core_clk) begin
    band_number <= band_index;
    bypass <= cfg_bypass;
    window_min <= cfg_window_min;
    neighbor_min <= cfg_neighbor_min;
    tick_divider <= cfg_tick_divider;
    broadcast_data <= pred_data;
    bist_address <= mbist_address;
    bist_data <= mbist_data;
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      broadcast <= 1'b0;
      bist_active <= 1'b0;
      bist_sram_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      broadcast <= pred_valid;
      bist_active <= mbist_active;
      bist_sram_enable <= mbist_sram_enable;
      bist_memory_enable <= mbist_memory_enable;
      bist_write <= mbist_write;
      bist_read <= mbist_read;
      bist_check <= mbist_check;
    end
  end

  // Track the slot phase
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_half <= 1'b1;
    end else begin
      read_half <= !read_half;
    end
  end

  // Keep the functional ports idle until the banks have left BIST
  assign bist_busy = bist_active || (bank_bist_enabled != '0);

  // Clear the map after reset and after BIST
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (bist_busy) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_address != MAP_ADDR_BITS'(MAP_WORDS_USED - 1));
      sweep_address <= (sweep_address == MAP_ADDR_BITS'(MAP_WORDS_USED - 1)) ? '0 : sweep_address + 1'b1;
    end
  end

  assign sweep_write = sweep_active && !bist_busy;
  assign running = !sweep_active && !bist_busy;

  // Accept while the output FIFO has room for every event in flight
  assign accept = ev_valid && ev_ready;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      ev_ready <= 1'b0;
      s0_valid <= 1'b0;
      occupancy <= '0;
    end else begin
      ev_ready <= read_half && running && (occupancy < 4'(BAND_FIFO_DEPTH)) && !take;
      s0_valid <= accept;
      occupancy <= occupancy + 4'(accept) - 4'(s5_valid && !s5_output) - 4'(fe_valid && fe_ready);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      s0_event <= ev_data;
    end
  end

  // Decode the input register
  aff_band_decode u_decode (
    .band_index (band_number),
    .row        (s0_event[30:23]),
    .column     (s0_event[22:14]),
    .in_band    (in_band),
    .bank       (bank),
    .slot       (slot),
    .region     (region),
    .read_banks (read_banks),
    .address    (read_address)
  );

  assign event_banks = s0_valid ? read_banks : '0;

  aff_band_time u_time (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .tick_divider (tick_divider),
    .reload       (s0_valid && in_band),
    .timestamp    (s0_event[TIMESTAMP_BITS-1:0]),
    .local_time   (local_time),
    .event_time   (event_time),
    .scrub_time   (scrub_time),
    .advance      (time_advance)
  );

  // Scrub the map
  aff_band_scrubber u_scrubber (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .read_half       (read_half),
    .enable          (running),
    .event_banks     (event_banks),
    .advance         (time_advance),
    .forward_valid   (forward_valid),
    .forward_bank    (forward_bank),
    .forward_address (forward_address),
    .issue           (scrub_issue),
    .pointer         (scrub_pointer),
    .access          (scrub_access),
    .write           (scrub_write),
    .take            (take)
  );

  // Map banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b] = event_banks[b] || scrub_issue[b];
    assign bank_read_address[b] = event_banks[b] ? read_address[b] : scrub_pointer[b];

    assign bank_write_load[b] = sweep_write || s2_update[b] || scrub_write[b];
    assign bank_write_address[b] = sweep_active ? sweep_address : (s2_update[b] ? s2_own_address : scrub_pointer[b]);

    aff_band_map_port u_port (
      .clock              (core_clk),
      .reset_n            (reset_n),
      .scan_en            (scan_en),
      .read               (bank_read[b]),
      .read_address       (bank_read_address[b]),
      .read_data          (bank_read_data[b]),
      .write_load         (bank_write_load[b]),
      .write_address      (bank_write_address[b]),
      .write_word         (new_word[b]),
      .bist_sram_enable   (bist_sram_enable),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_check         (bist_check),
      .bist_enabled       (bank_bist_enabled[b]),
      .bist_mismatch      (bank_bist_mismatch[b])
    );
  end

  // S1 registers
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_in_band <= in_band;
    s1_location <= s0_event[EVENT_WIDTH-1:TIMESTAMP_BITS];
    s1_time <= event_time;
    s1_bank <= bank;
    s1_slot <= slot;
    s1_region <= region;
    s1_read_banks <= event_banks;
    s1_address <= read_address;
  end

  // S2: read the table and compare the read addresses with the write in flight
  aff_band_table u_table (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .read_half      (read_half),
    .read_region    (region),
    .broadcast      (broadcast),
    .broadcast_data (broadcast_data),
    .local_time     (local_time),
    .read_lock      (s2_lock),
    .read_period    (s2_period),
    .read_edge      (s2_edge)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_update <= '0;
    end else begin
      s2_valid <= s1_valid;
      for (int b = 0; b < 4; b++) begin
        s2_update[b] <= s1_valid && s1_in_band && s1_location[EVENT_WIDTH-1] && (s1_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    s2_in_band <= s1_in_band;
    s2_location <= s1_location;
    s2_time <= s1_time;
    s2_bank <= s1_bank;
    s2_slot <= s1_slot;
    s2_region <= s1_region;
    s2_read_banks <= s1_read_banks;
    s2_own_address <= s1_address[s1_bank];
    for (int b = 0; b < 4; b++) begin
      s2_step[b] <= scrub_access[b] ? scrub_time[TIME_BITS-1:3] : s1_time[TIME_BITS-1:3];
    end
  end

  // Keep several copies of each bank's forward select. One register driving all 64 bits
  // of the select would put a slow fanout tree in front of the S3 path.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      s2_forward[b] <= {FORWARD_COPIES{s1_read_banks[b] && forward_valid && (forward_bank == 2'(b)) && (forward_address == s1_address[b])}};
    end
  end

  // S3: decode and rewrite each bank's word
  for (genvar b = 0; b < 4; b++) begin : g_word
    aff_band_word #(
      .FORWARD_COPIES (FORWARD_COPIES)
    ) u_word (
      .read_word    (bank_read_data[b]),
      .step         (s2_step[b]),
      .forward      (s2_forward[b]),
      .forward_word (forward_word),
      .update       (s2_update[b]),
      .clear        (sweep_active),
      .slot         (s2_slot),
      .age          (word_age[b]),
      .live         (word_live[b]),
      .new_word     (new_word[b])
    );
  end

  // Hold the event's write until the next event has passed S3
  assign forward_load = read_half && (s2_update != '0);

  aff_clock_gate u_forward_gate (
    .clock       (core_clk),
    .enable      (forward_load),
    .test_enable (scan_en),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_word <= new_word[s2_bank];
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
    end else if (read_half) begin
      forward_valid <= (s2_update != '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_half) begin
      forward_bank <= s2_bank;
      forward_address <= s2_own_address;
    end
  end

  // Select the own pixel
  assign own_live = word_live[s2_bank];
  assign own_age = word_age[s2_bank];
  assign own_pixel_age = MAP_TIME_BITS'(own_age[s2_slot]);

  // Form W = P / 16 + window_min
  assign window = 11'(s2_period[PERIOD_BITS-1:4]) + 11'(window_min);
  assign near_limit = window[10:3];

  // Mark near pixels (8 * age <= W) in the banks that the event read, which hold rows r-1, r and r+1
  for (genvar b = 0; b < 4; b++) begin : g_near_bank
    for (genvar k = 0; k < PIXELS_PER_WORD; k++) begin : g_near_pixel
      assign near[b * PIXELS_PER_WORD + k] = s2_read_banks[b] && word_live[b][k]
          && (word_age[b][k] <= STEP_BITS'(near_limit)) && !(s2_bank == 2'(b) && s2_slot == 3'(k));
    end
  end

  // Compare the phase with half a period
  assign phase = signed'(s2_time - s2_edge);
  assign half_period = signed'(TIME_BITS'(s2_period[PERIOD_BITS-1:1]));

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_late <= (phase >= half_period);
    s3_early <= (phase < -half_period);
  end

  always_ff @(posedge core_clk) begin
    s3_in_band <= s2_in_band;
    s3_location <= s2_location;
    s3_time <= s2_time;
    s3_region <= s2_region;
    s3_lock <= s2_lock;
    s3_period <= s2_period;
    s3_window <= window;
    s3_own_live <= own_live[s2_slot];
    s3_own_age <= own_pixel_age;
    s3_near <= near;
    s3_phase <= phase;
  end

  // S4: correct the phases and form the period error 8a - P
  assign period = signed'(18'(s3_period));
  assign period_ticks = signed'(18'({s3_own_age, 3'b000}));

  always_comb begin
    if (s3_late) begin
      correction = -period;
      correction_next = '0;
    end else if (s3_early) begin
      correction = period;
      correction_next = period + period;
    end else begin
      correction = '0;
      correction_next = period;
    end
  end

  assign on_phase = 18'(s3_phase) - period_ticks;

  always_comb begin
    neighbours = '0;
    for (int k = 0; k < NEAR_PIXELS; k++) begin
      neighbours = neighbours + 4'(s3_near[k]);
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_in_band <= s3_in_band;
    s4_location <= s3_location;
    s4_time <= s3_time;
    s4_region <= s3_region;
    s4_lock <= s3_lock;
    s4_own_live <= s3_own_live;
    s4_own_age <= s3_own_age;
    s4_neighbours <= neighbours;
    s4_phase <= TIME_BITS'(18'(s3_phase) + correction);
    s4_period_error <= TIME_BITS'(period_ticks - period);
    s4_on_phase <= on_phase + correction;
    s4_on_phase_next <= on_phase + correction_next;
    s4_half_low <= -signed'(TIME_BITS'(s3_period[PERIOD_BITS-1:1]));
    s4_window <= signed'(12'(s3_window));
    s4_window_low <= -signed'(12'(s3_window));
  end

  // S5: decide and form the observation
  assign phase_in = (s4_phase <= TIME_BITS'(s4_window)) && (s4_phase >= TIME_BITS'(s4_window_low));
  assign period_in = (s4_period_error <= TIME_BITS'(s4_window)) && (s4_period_error >= TIME_BITS'(s4_window_low));
  assign on_low = (s4_on_phase < 18'(s4_half_low));
  assign on_in = on_low
      ? (s4_on_phase_next <= 18'(s4_window)) && (s4_on_phase_next >= 18'(s4_window_low))
      : (s4_on_phase <= 18'(s4_window)) && (s4_on_phase >= 18'(s4_window_low));

  always_comb begin
    if (s4_location[EVENT_WIDTH-1]) begin
      suppress = phase_in && ((s4_own_live && period_in) || (s4_neighbours >= neighbor_min));
    end else begin
      suppress = s4_own_live && (s4_period_error < 0) && on_in;
    end
    suppress = suppress && s4_lock && s4_in_band && !bypass;
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
      s5_output <= 1'b0;
      s5_suppress <= 1'b0;
      s5_observe <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_output <= s4_valid && s4_in_band && !suppress;
      s5_suppress <= s4_valid && suppress;
      s5_observe <= s4_valid && s4_in_band && s4_location[EVENT_WIDTH-1] && s4_own_live
          && (s4_own_age >= MAP_TIME_BITS'(MIN_PERIOD_STEPS));
    end
  end

  always_ff @(posedge core_clk) begin
    s5_location <= s4_location;
    s5_time <= s4_time;
    s5_region <= s4_region;
    s5_age <= s4_own_age;
  end

  // S6: output FIFO head and observation register
  aff_band_fifo u_fifo (
    .clock      (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (s5_output),
    .push_data  ({s5_location, s5_time[TIMESTAMP_BITS-1:0]}),
    .head_valid (fe_valid),
    .head_data  (fe_data),
    .head_ready (fe_ready)
  );

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      obs_valid <= 1'b0;
    end else begin
      obs_valid <= s5_observe;
    end
  end

  always_ff @(posedge core_clk) begin
    obs_data <= {s5_region, s5_age, s5_time};
  end

  // Statistics pulses
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_accepted <= 1'b0;
      stat_invalid <= 1'b0;
      stat_suppressed <= 1'b0;
      stat_clearing <= 1'b0;
    end else begin
      stat_accepted <= accept;
      stat_invalid <= s0_valid && !in_band;
      stat_suppressed <= s5_suppress;
      stat_clearing <= sweep_active;
    end
  end

  // Keep a sticky BIST fail per bank
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | bank_bist_mismatch;
    end
  end

  assign mbist_fail = bist_fail;

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
