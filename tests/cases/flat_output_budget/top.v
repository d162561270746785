// A top whose one register drives its output and is its own reference.
// The register's whole clock path is shared with the reference, so the
// credit moves the setup edge to the late arrival, past the mean.
module ess_top (clk_core, west_data, east_data);
  input clk_core;
  input [3:0] west_data;
  output east_data;

  wire [24:1] clk_tree;
  wire [3:0] lane_data;

  BUFx2_ASAP7_75t_R clk_buf_0 (.A(clk_core), .Y(clk_tree[1]));
  BUFx2_ASAP7_75t_R clk_buf_1 (.A(clk_tree[1]), .Y(clk_tree[2]));
  BUFx2_ASAP7_75t_R clk_buf_2 (.A(clk_tree[2]), .Y(clk_tree[3]));
  BUFx2_ASAP7_75t_R clk_buf_3 (.A(clk_tree[3]), .Y(clk_tree[4]));
  BUFx2_ASAP7_75t_R clk_buf_4 (.A(clk_tree[4]), .Y(clk_tree[5]));
  BUFx2_ASAP7_75t_R clk_buf_5 (.A(clk_tree[5]), .Y(clk_tree[6]));
  BUFx2_ASAP7_75t_R clk_buf_6 (.A(clk_tree[6]), .Y(clk_tree[7]));
  BUFx2_ASAP7_75t_R clk_buf_7 (.A(clk_tree[7]), .Y(clk_tree[8]));
  BUFx2_ASAP7_75t_R clk_buf_8 (.A(clk_tree[8]), .Y(clk_tree[9]));
  BUFx2_ASAP7_75t_R clk_buf_9 (.A(clk_tree[9]), .Y(clk_tree[10]));
  BUFx2_ASAP7_75t_R clk_buf_10 (.A(clk_tree[10]), .Y(clk_tree[11]));
  BUFx2_ASAP7_75t_R clk_buf_11 (.A(clk_tree[11]), .Y(clk_tree[12]));
  BUFx2_ASAP7_75t_R clk_buf_12 (.A(clk_tree[12]), .Y(clk_tree[13]));
  BUFx2_ASAP7_75t_R clk_buf_13 (.A(clk_tree[13]), .Y(clk_tree[14]));
  BUFx2_ASAP7_75t_R clk_buf_14 (.A(clk_tree[14]), .Y(clk_tree[15]));
  BUFx2_ASAP7_75t_R clk_buf_15 (.A(clk_tree[15]), .Y(clk_tree[16]));
  BUFx2_ASAP7_75t_R clk_buf_16 (.A(clk_tree[16]), .Y(clk_tree[17]));
  BUFx2_ASAP7_75t_R clk_buf_17 (.A(clk_tree[17]), .Y(clk_tree[18]));
  BUFx2_ASAP7_75t_R clk_buf_18 (.A(clk_tree[18]), .Y(clk_tree[19]));
  BUFx2_ASAP7_75t_R clk_buf_19 (.A(clk_tree[19]), .Y(clk_tree[20]));
  BUFx2_ASAP7_75t_R clk_buf_20 (.A(clk_tree[20]), .Y(clk_tree[21]));
  BUFx2_ASAP7_75t_R clk_buf_21 (.A(clk_tree[21]), .Y(clk_tree[22]));
  BUFx2_ASAP7_75t_R clk_buf_22 (.A(clk_tree[22]), .Y(clk_tree[23]));
  BUFx2_ASAP7_75t_R clk_buf_23 (.A(clk_tree[23]), .Y(clk_tree[24]));
  DFFHQNx1_ASAP7_75t_R data_q (.CLK(clk_tree[24]), .D(west_data[0]), .QN(east_data));

  ess_lane u_lane0 (.clk_core(clk_core), .data_in(west_data[0]), .data_out(lane_data[0]));
  ess_lane u_lane1 (.clk_core(clk_core), .data_in(west_data[1]), .data_out(lane_data[1]));
  ess_lane u_lane2 (.clk_core(clk_core), .data_in(west_data[2]), .data_out(lane_data[2]));
  ess_lane u_lane3 (.clk_core(clk_core), .data_in(west_data[3]), .data_out(lane_data[3]));
endmodule
