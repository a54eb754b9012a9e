// Partition with a boundary path too long for one core cycle, for the flat timing check's self-test

module aff_band (core_clk, core_rst_n, data_in, data_out);
  input core_clk;
  input core_rst_n;
  input data_in;
  output data_out;
  wire [20:0] delayed;
  wire reset_state;

  sg13g2_dfrbpq_1 \u_reset_sync.second_stage$_DFF_PN0_  (.Q(reset_state), .CLK(core_clk), .D(1'b1), .RESET_B(core_rst_n));

  assign delayed[0] = data_in;
  sg13g2_dlygate4sd3_1 u_delay0 (.X(delayed[1]), .A(delayed[0]));
  sg13g2_dlygate4sd3_1 u_delay1 (.X(delayed[2]), .A(delayed[1]));
  sg13g2_dlygate4sd3_1 u_delay2 (.X(delayed[3]), .A(delayed[2]));
  sg13g2_dlygate4sd3_1 u_delay3 (.X(delayed[4]), .A(delayed[3]));
  sg13g2_dlygate4sd3_1 u_delay4 (.X(delayed[5]), .A(delayed[4]));
  sg13g2_dlygate4sd3_1 u_delay5 (.X(delayed[6]), .A(delayed[5]));
  sg13g2_dlygate4sd3_1 u_delay6 (.X(delayed[7]), .A(delayed[6]));
  sg13g2_dlygate4sd3_1 u_delay7 (.X(delayed[8]), .A(delayed[7]));
  sg13g2_dlygate4sd3_1 u_delay8 (.X(delayed[9]), .A(delayed[8]));
  sg13g2_dlygate4sd3_1 u_delay9 (.X(delayed[10]), .A(delayed[9]));
  sg13g2_dlygate4sd3_1 u_delay10 (.X(delayed[11]), .A(delayed[10]));
  sg13g2_dlygate4sd3_1 u_delay11 (.X(delayed[12]), .A(delayed[11]));
  sg13g2_dlygate4sd3_1 u_delay12 (.X(delayed[13]), .A(delayed[12]));
  sg13g2_dlygate4sd3_1 u_delay13 (.X(delayed[14]), .A(delayed[13]));
  sg13g2_dlygate4sd3_1 u_delay14 (.X(delayed[15]), .A(delayed[14]));
  sg13g2_dlygate4sd3_1 u_delay15 (.X(delayed[16]), .A(delayed[15]));
  sg13g2_dlygate4sd3_1 u_delay16 (.X(delayed[17]), .A(delayed[16]));
  sg13g2_dlygate4sd3_1 u_delay17 (.X(delayed[18]), .A(delayed[17]));
  sg13g2_dlygate4sd3_1 u_delay18 (.X(delayed[19]), .A(delayed[18]));
  sg13g2_dlygate4sd3_1 u_delay19 (.X(delayed[20]), .A(delayed[19]));
  sg13g2_dfrbpq_1 u_capture (.Q(data_out), .CLK(core_clk), .D(delayed[20]), .RESET_B(1'b1));

endmodule
