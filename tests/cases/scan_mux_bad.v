// Two scan cells, one chain each, that the scan independence check must
// refuse: the mux of the second has its selects swapped, so register
// reg_data[1] loads scan_in[1] while scan_en is low. The first is right.
module scan_mux_bad (clk_core, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input clk_core;
  input test_mode;
  input scan_en;
  input [1:0] data_in;
  output [1:0] data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire scan_en_n;
  wire [1:0] next;
  wire [1:0] held_n;

  INVx1_ASAP7_75t_R u_scan_en_n (.A(scan_en), .Y(scan_en_n));
  AO22x1_ASAP7_75t_R u_mux0 (.A1(scan_en), .A2(scan_in[0]), .B1(scan_en_n), .B2(data_in[0]), .Y(next[0]));
  AO22x1_ASAP7_75t_R u_mux1 (.A1(scan_en_n), .A2(scan_in[1]), .B1(scan_en), .B2(data_in[1]), .Y(next[1]));
  DFFHQNx1_ASAP7_75t_R \reg_data[0] (.CLK(clk_core), .D(next[0]), .QN(held_n[0]));
  DFFHQNx1_ASAP7_75t_R \reg_data[1] (.CLK(clk_core), .D(next[1]), .QN(held_n[1]));
  INVx1_ASAP7_75t_R u_out0 (.A(held_n[0]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out1 (.A(held_n[1]), .Y(data_out[1]));
  INVx1_ASAP7_75t_R u_scan_out0 (.A(held_n[0]), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_scan_out1 (.A(held_n[1]), .Y(scan_out[1]));
endmodule
