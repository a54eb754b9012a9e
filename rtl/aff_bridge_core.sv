// Register bridge, core half

module aff_bridge_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic [31:0] held_write_data,
  output logic        acknowledge,
  output logic [31:0] held_read_data,
  output logic        next_access,
  output logic        register_access,
  output logic        register_write,
  output logic [9:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data
);

  logic request_sync;
  logic armed;
  logic capture;

  // Synchronize the request. It resets high, so after a core reset no request
  // is served until the request has been sampled low.
  aff_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign capture = armed && request_sync && !register_access && !acknowledge;

  // Show the capture to the register file, which decodes its counter writes a cycle early
  assign next_access = capture;

  // Run the four-phase handshake
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      register_access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      register_access <= capture;
      if (register_access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held request behind the synchronized request
  always_ff @(posedge core_clk) begin
    if (capture) begin
      register_address <= held_address;
      register_write <= held_write;
      register_write_data <= held_write_data;
    end
  end

  // Load the read data with the acknowledge and hold it until the next access
  always_ff @(posedge core_clk) begin
    if (register_access) begin
      held_read_data <= register_read_data;
    end
  end

endmodule
