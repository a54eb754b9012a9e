// Register file

module aff_register_file
  import aff_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             next_access,
  input  logic             next_write,
  input  logic [9:0]       next_address,
  input  logic             register_access,
  input  logic             register_write,
  input  logic [9:0]       register_address,
  input  logic [31:0]      register_write_data,
  output logic [31:0]      register_read_data,
  output logic             cfg_filter_enable,
  output logic [7:0]       cfg_window_min,
  output logic [3:0]       cfg_neighbor_min,
  output logic [7:0]       cfg_tick_divider,
  output logic [3:0]       cfg_lock_at,
  output logic [3:0]       cfg_unlock_at,
  input  logic [BANDS-1:0] stat_accepted,
  input  logic [BANDS-1:0] stat_suppressed,
  input  logic [BANDS-1:0] stat_invalid,
  input  logic [BANDS-1:0] stat_obs_dropped,
  input  logic             clearing,
  input  logic             mbist_done,
  input  logic [17:0]      mbist_fail_flags
);

  localparam logic [31:0] ID_VALUE = 32'h4146_0100;

  // Word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] WINDOW_ADDRESS = 10'h003;
  localparam logic [9:0] TICK_ADDRESS = 10'h004;
  localparam logic [9:0] MBIST_FAIL_ADDRESS = 10'h005;
  localparam logic [9:0] LOCK_ADDRESS = 10'h006;
  localparam logic [5:0] COUNTER_BLOCK = 6'h04;

  localparam int COUNTER_KINDS = 4;

  logic write_strobe;
  logic [BANDS-1:0] counter_event [COUNTER_KINDS];
  logic [31:0] counter [BANDS][COUNTER_KINDS];
  logic counter_read [BANDS][COUNTER_KINDS];
  logic [31:0] counter_read_data;

  assign write_strobe = register_access && register_write;

  // Configuration registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_filter_enable <= 1'b1;
      cfg_window_min <= WINDOW_MIN_RESET;
      cfg_neighbor_min <= NEIGHBOR_MIN_RESET;
      cfg_tick_divider <= TICK_DIVIDER_RESET;
      cfg_lock_at <= LOCK_AT_RESET;
      cfg_unlock_at <= UNLOCK_AT_RESET;
    end else if (write_strobe) begin
      if (register_address == CONTROL_ADDRESS) begin
        cfg_filter_enable <= register_write_data[0];
      end
      if (register_address == WINDOW_ADDRESS) begin
        cfg_window_min <= register_write_data[7:0];
        cfg_neighbor_min <= register_write_data[11:8];
      end
      if (register_address == TICK_ADDRESS) begin
        cfg_tick_divider <= register_write_data[7:0];
      end
      if (register_address == LOCK_ADDRESS) begin
        cfg_lock_at <= register_write_data[3:0];
        cfg_unlock_at <= register_write_data[7:4];
      end
    end
  end

  // Event counters, order of kinds as in the register map
  assign counter_event[0] = stat_accepted;
  assign counter_event[1] = stat_suppressed;
  assign counter_event[2] = stat_invalid;
  assign counter_event[3] = stat_obs_dropped;

  for (genvar band = 0; band < BANDS; band++) begin : g_band
    for (genvar kind = 0; kind < COUNTER_KINDS; kind++) begin : g_kind
      logic counter_select;
      logic counter_write;
      logic counter_full;
      logic counter_load;
      logic counter_clock;

      assign counter_select = next_access && (next_address[9:4] == COUNTER_BLOCK)
        && (next_address[3:2] == 2'(band)) && (next_address[1:0] == 2'(kind));

      // Decode the read and write strobes a cycle early, from the request that the bridge
      // takes. They are high exactly in that request's access cycle, so the counter's load
      // enable and its read select come from flops instead of through the address decode.
      always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          counter_read[band][kind] <= 1'b0;
          counter_write <= 1'b0;
        end else begin
          counter_read[band][kind] <= counter_select;
          counter_write <= counter_select && next_write;
        end
      end

      assign counter_full = &counter[band][kind];

      // Clock the counter only in a cycle that loads or counts
      assign counter_load = counter_write || (counter_event[kind][band] && !counter_full);

      aff_clock_gate u_counter_gate (
        .clock       (core_clk),
        .enable      (counter_load),
        .test_enable (scan_en),
        .gated_clock (counter_clock)
      );

      // Load on a write, which wins over an increment in the same cycle
      always_ff @(posedge counter_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          counter[band][kind] <= '0;
        end else if (counter_write) begin
          counter[band][kind] <= register_write_data;
        end else begin
          counter[band][kind] <= counter[band][kind] + 32'd1;
        end
      end
    end
  end

  // Select the counter that the access reads. Each bit is one OR over the counters,
  // which synthesis maps as a tree, where a running OR left a chain of gates.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_read_bit
    logic [BANDS*COUNTER_KINDS-1:0] selected;

    for (genvar band = 0; band < BANDS; band++) begin : g_band
      for (genvar kind = 0; kind < COUNTER_KINDS; kind++) begin : g_kind
        assign selected[band*COUNTER_KINDS+kind] = counter_read[band][kind] && counter[band][kind][bit_index];
      end
    end

    assign counter_read_data[bit_index] = |selected;
  end

  // Read multiplexer. The bridge samples it only in the access cycle, where
  // counter_read_data is zero unless the access reads a counter.
  always_comb begin
    register_read_data = counter_read_data;
    case (register_address)
      ID_ADDRESS: begin
        register_read_data = ID_VALUE;
      end
      CONTROL_ADDRESS: begin
        register_read_data[0] = cfg_filter_enable;
      end
      STATUS_ADDRESS: begin
        register_read_data[0] = clearing;
        register_read_data[1] = mbist_done;
        register_read_data[2] = |mbist_fail_flags;
      end
      WINDOW_ADDRESS: begin
        register_read_data[7:0] = cfg_window_min;
        register_read_data[11:8] = cfg_neighbor_min;
      end
      TICK_ADDRESS: begin
        register_read_data[7:0] = cfg_tick_divider;
      end
      MBIST_FAIL_ADDRESS: begin
        register_read_data[17:0] = mbist_fail_flags;
      end
      LOCK_ADDRESS: begin
        register_read_data[3:0] = cfg_lock_at;
        register_read_data[7:4] = cfg_unlock_at;
      end
      default: begin
      end
    endcase
  end

endmodule
