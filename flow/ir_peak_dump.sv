// Net dump of the workload's shaped traffic

module ir_peak_dump;
  string file = "ir_peak.vcd";

  // Dump the nets of the top and of each lane, without the cell models'
  // insides, while the bench plays its first case (shaped_random in the
  // workload test).
  initial begin
    void'($value$plusargs("dump=%s", file));
    @(posedge ess_tb.playing);
    $dumpfile(file);
    $dumpvars(1, ess_tb.dut);
    $dumpvars(1, ess_tb.dut.u_lane0);
    $dumpvars(1, ess_tb.dut.u_lane1);
    $dumpvars(1, ess_tb.dut.u_lane2);
    $dumpvars(1, ess_tb.dut.u_lane3);
    @(negedge ess_tb.playing);
    $dumpoff;
    $dumpflush;
  end
endmodule
