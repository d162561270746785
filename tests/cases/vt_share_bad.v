// A netlist that the SLVT share check must refuse at 32%: two of its three
// logic cells are SLVT. The fill cell does not count.
module vt_share_bad (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
  FILLER_ASAP7_75t_R u_fill ();
endmodule
