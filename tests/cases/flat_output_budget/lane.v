// A lane of one flop
module ess_lane (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  DFFHQNx1_ASAP7_75t_R data_q (.CLK(clk_core), .D(data_in), .QN(data_out));
endmodule
