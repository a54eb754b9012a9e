// Map bank with its pin-edge registers

module aff_band_map_port
  import aff_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Read
  input  logic                      read,
  input  logic [MAP_ADDR_BITS-1:0]  read_address,
  output logic [MAP_DATA_BITS-1:0]  read_data,

  // Write
  input  logic                      write_load,
  input  logic [MAP_ADDR_BITS-1:0]  write_address,
  input  logic [MAP_DATA_BITS-1:0]  write_word,

  // BIST
  input  logic                      bist_sram_enable,
  input  logic                      bist_memory_enable,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [MAP_ADDR_BITS-1:0]  bist_address,
  input  logic                      bist_data,
  input  logic                      bist_check,
  output logic                      bist_enabled,
  output logic                      bist_mismatch
);

  logic                      write_clock;
  logic                      read_issued;
  logic                      read_clock;
  logic                      write_enable;
  logic [MAP_ADDR_BITS-1:0]  write_address_held;
  logic [MAP_DATA_BITS-1:0]  write_word_held;
  logic [MAP_DATA_BITS-1:0]  sram_data;
  logic                      bist_memory_enable_pin;
  logic                      bist_write_pin;
  logic                      bist_read_pin;
  logic [MAP_ADDR_BITS-1:0]  bist_address_pin;
  logic                      bist_data_pin;
  logic                      bist_check_pin;
  logic [1:0]                expect_check;
  logic [1:0]                expect_data;
  logic                      reset_delayed_n;

  // Hold the write until the next one
  aff_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_held <= write_address;
    write_word_held <= write_word;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_load;
    end
  end

  // Clear BIST_EN at the second edge in reset, not with the reset itself. The reset clears
  // the memory enable as it is asserted, but that clear and this register's input race to
  // the first edge, so only the second edge is sure to follow an idle cycle.
  always_ff @(posedge clock) begin
    reset_delayed_n <= reset_n;
    if (reset_n) begin
      bist_enabled <= bist_sram_enable;
    end else if (!reset_delayed_n) begin
      bist_enabled <= 1'b0;
    end
  end

  // Register the BIST bus at the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_memory_enable_pin <= 1'b0;
      bist_write_pin <= 1'b0;
      bist_read_pin <= 1'b0;
      bist_check_pin <= 1'b0;
    end else begin
      bist_memory_enable_pin <= bist_memory_enable;
      bist_write_pin <= bist_write;
      bist_read_pin <= bist_read;
      bist_check_pin <= bist_check;
    end
  end

  always_ff @(posedge clock) begin
    bist_address_pin <= bist_address;
    bist_data_pin <= bist_data;
  end

  // Drive the read address in a read cycle and the held write address otherwise
  aff_map_bank u_bank (
    .clock              (clock),
    .enable             (read || write_enable),
    .write              (write_enable),
    .read               (read),
    .address            (read ? read_address : write_address_held),
    .write_data         (write_word_held),
    .read_data          (sram_data),
    .bist_enable        (bist_enabled),
    .bist_memory_enable (bist_memory_enable_pin),
    .bist_write         (bist_write_pin),
    .bist_read          (bist_read_pin),
    .bist_address       (bist_address_pin),
    .bist_write_data    ({MAP_DATA_BITS{bist_data_pin}})
  );

  // Mark the cycle after a functional or BIST read, in which the bank's output holds that read's data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read || bist_read_pin;
    end
  end

  // Clock the read data register only in that cycle, and hold the word otherwise
  aff_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // Register the read data at the pins, because the macro's clock-to-output leaves no room for logic
  always_ff @(posedge read_clock) begin
    read_data <= sram_data;
  end

  // Compare with the expected bit, delayed by the bank and the read-data register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      expect_check <= '0;
      bist_mismatch <= 1'b0;
    end else begin
      expect_check <= {expect_check[0], bist_check_pin};
      bist_mismatch <= expect_check[1] && (read_data != {MAP_DATA_BITS{expect_data[1]}});
    end
  end

  always_ff @(posedge clock) begin
    expect_data <= {expect_data[0], bist_data_pin};
  end

endmodule
