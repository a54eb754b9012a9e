// Stand-in for a final netlist of the top
module aff_top;
endmodule
