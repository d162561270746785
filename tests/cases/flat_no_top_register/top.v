// A top with four lanes and no register of its own. The flat run must stop
// at its port budgets, which have no top register to count from.
module ess_top (clk_core, west_data, east_data);
  input clk_core;
  input [3:0] west_data;
  output [3:0] east_data;

  ess_lane u_lane0 (.clk_core(clk_core), .data_in(west_data[0]), .data_out(east_data[0]));
  ess_lane u_lane1 (.clk_core(clk_core), .data_in(west_data[1]), .data_out(east_data[1]));
  ess_lane u_lane2 (.clk_core(clk_core), .data_in(west_data[2]), .data_out(east_data[2]));
  ess_lane u_lane3 (.clk_core(clk_core), .data_in(west_data[3]), .data_out(east_data[3]));
endmodule
