// Memory BIST controller

module aff_mbist_controller import aff_pkg::*; (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mbist_en,
  output logic mbist_active,
  output logic mbist_sram_enable,
  output logic mbist_memory_enable,
  output logic mbist_write,
  output logic mbist_read,
  output logic [MAP_ADDR_BITS-1:0] mbist_address,
  output logic mbist_data,
  output logic mbist_check,
  input  logic [15:0] band_fail,
  output logic est_bist_enable,
  output logic est_bist_read,
  output logic [7:0] est_bist_read_address,
  output logic est_bist_write,
  output logic [7:0] est_bist_write_address,
  output logic [31:0] est_bist_write_data,
  input  logic [31:0] est_read_data_a,
  input  logic [31:0] est_read_data_b,
  output logic mbist_done,
  output logic mbist_fail,
  output logic [17:0] mbist_fail_flags
);

  // Wait states. The bands and the estimator see mbist_active up to three
  // registers later and must have stopped their sweeps before BIST_EN rises,
  // so BIST_EN follows by eight cycles. The drain outlasts the bands' compare
  // pipeline, so their fail flags are final when they are taken.
  localparam logic [3:0] SETTLE_LAST = 4'd7;
  localparam logic [3:0] GUARD_LAST = 4'd1;
  localparam logic [3:0] DRAIN_LAST = 4'd15;

  // March C- elements
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [MAP_ADDR_BITS-1:0] TOP_ADDRESS = '1;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTRY,
    MARCH,
    EXIT,
    RELEASE,
    DRAIN,
    DONE
  } bist_state_t;

  bist_state_t state;
  logic reset_delayed_n;
  logic [3:0] wait_count;
  logic wait_over;

  logic [2:0] element;
  logic second_operation;
  logic two_operations;
  logic descending;
  logic element_end;
  logic [2:0] next_element;
  logic next_descending;
  logic write_operation;
  logic estimator_access;

  logic [1:0] estimator_check;
  logic [1:0] estimator_expected;
  logic [31:0] estimator_data_a;
  logic [31:0] estimator_data_b;
  logic estimator_fail_a;
  logic estimator_fail_b;

  // Decode the current March element
  assign two_operations = (element != FIRST_ELEMENT) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);
  assign element_end = descending ? (mbist_address == '0) : (mbist_address == TOP_ADDRESS);

  always_comb begin
    wait_over = 1'b0;
    case (state)
      SETTLE: begin
        wait_over = (wait_count == SETTLE_LAST);
      end
      ENTRY,
      EXIT,
      RELEASE: begin
        wait_over = (wait_count == GUARD_LAST);
      end
      DRAIN: begin
        wait_over = (wait_count == DRAIN_LAST);
      end
      default: begin
        wait_over = 1'b0;
      end
    endcase
  end

  // Sequence the run
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      mbist_active <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      wait_count <= wait_over ? '0 : wait_count + 4'd1;
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (mbist_en) begin
            state <= SETTLE;
            mbist_active <= 1'b1;
          end
        end
        SETTLE: begin
          if (wait_over) begin
            state <= ENTRY;
          end
        end
        ENTRY: begin
          if (wait_over) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          wait_count <= '0;
          if (element == LAST_ELEMENT && element_end) begin
            state <= EXIT;
          end
        end
        EXIT: begin
          if (wait_over) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (wait_over) begin
            state <= DRAIN;
            mbist_active <= 1'b0;
          end
        end
        DRAIN: begin
          if (wait_over) begin
            state <= DONE;
            mbist_done <= 1'b1;
          end
        end
        default: begin
          wait_count <= '0;
        end
      endcase
    end
  end

  // Switch BIST_EN with the guard states, and clear it at the second edge in reset rather
  // than with the reset. The reset stops the march as it is asserted, but that and this
  // register's input race to the first edge, so only the second is sure to follow an idle cycle.
  always_ff @(posedge core_clk) begin
    reset_delayed_n <= core_rst_n;
    if (!core_rst_n) begin
      if (!reset_delayed_n) begin
        mbist_sram_enable <= 1'b0;
      end
    end else if (state == SETTLE && wait_over) begin
      mbist_sram_enable <= 1'b1;
    end else if (state == EXIT && wait_over) begin
      mbist_sram_enable <= 1'b0;
    end
  end

  // Step through the addresses, read before write within an element
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      element <= FIRST_ELEMENT;
      second_operation <= 1'b0;
      mbist_address <= '0;
    end else if (state == MARCH) begin
      if (two_operations && !second_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        if (element_end) begin
          element <= next_element;
          mbist_address <= next_descending ? TOP_ADDRESS : '0;
        end else if (descending) begin
          mbist_address <= mbist_address - 1'b1;
        end else begin
          mbist_address <= mbist_address + 1'b1;
        end
      end
    end
  end

  // Drive the command bus to the bands
  assign write_operation = (element == FIRST_ELEMENT) || second_operation;
  assign mbist_memory_enable = (state == MARCH);
  assign mbist_write = (state == MARCH) && write_operation;
  assign mbist_read = (state == MARCH) && !write_operation;
  assign mbist_check = mbist_read;
  assign mbist_data = !(element[0] ^ write_operation);

  // Drive the estimator SRAMs, idle above their 256 words
  assign estimator_access = (mbist_address[MAP_ADDR_BITS-1:8] == '0);
  assign est_bist_enable = mbist_sram_enable;
  assign est_bist_read = mbist_read && estimator_access;
  assign est_bist_read_address = mbist_address[7:0];
  assign est_bist_write = mbist_write && estimator_access;
  assign est_bist_write_address = mbist_address[7:0];
  assign est_bist_write_data = {32{mbist_data}};

  // Register the read data at the SRAM with no logic in front, then compare
  always_ff @(posedge core_clk) begin
    estimator_data_a <= est_read_data_a;
    estimator_data_b <= est_read_data_b;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      estimator_check <= '0;
      estimator_expected <= '0;
      estimator_fail_a <= 1'b0;
      estimator_fail_b <= 1'b0;
    end else begin
      estimator_check <= {estimator_check[0], est_bist_read};
      estimator_expected <= {estimator_expected[0], mbist_data};
      if (estimator_check[1] && (estimator_data_a != {32{estimator_expected[1]}})) begin
        estimator_fail_a <= 1'b1;
      end
      if (estimator_check[1] && (estimator_data_b != {32{estimator_expected[1]}})) begin
        estimator_fail_b <= 1'b1;
      end
    end
  end

  // Hold the result until reset. The bands' flags have settled by the end of the drain.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_fail_flags <= '0;
      mbist_fail <= 1'b0;
    end else if (state == DRAIN && wait_over) begin
      mbist_fail_flags <= {estimator_fail_b, estimator_fail_a, band_fail};
      mbist_fail <= estimator_fail_b || estimator_fail_a || (|band_fail);
    end
  end

endmodule
