// Top level that drives each partition's long path from its own flop

module aff_top (core_clk, core_rst_n, data_out);
  input core_clk;
  input core_rst_n;
  output [3:0] data_out;
  wire launch;
  wire launch_n;

  sg13g2_dfrbpq_1 u_launch (.Q(launch), .CLK(core_clk), .D(launch_n), .RESET_B(1'b1));
  sg13g2_inv_1 u_toggle (.Y(launch_n), .A(launch));
  aff_band u_band0 (.core_clk(core_clk), .core_rst_n(core_rst_n), .data_in(launch), .data_out(data_out[0]));
  aff_band u_band1 (.core_clk(core_clk), .core_rst_n(core_rst_n), .data_in(launch), .data_out(data_out[1]));
  aff_band u_band2 (.core_clk(core_clk), .core_rst_n(core_rst_n), .data_in(launch), .data_out(data_out[2]));
  aff_band u_band3 (.core_clk(core_clk), .core_rst_n(core_rst_n), .data_in(launch), .data_out(data_out[3]));

endmodule
