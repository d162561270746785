// Net dump of steady scan shift

module power_modes_shift_dump;
  timeunit 1ns;
  timeprecision 1ps;

  int    first = 1920;
  int    last = 2320;
  string file = "power_modes_shift.vcd";

  // Dump the top and the lanes over whole tck cycles of the scan run, once
  // every chain holds the bench's random bits (after its longest chain, 1,905
  // cycles); before that the chains still carry X from power-up.
  initial begin
    longint first_ps, last_ps;
    void'($value$plusargs("shift_from=%d", first));
    void'($value$plusargs("shift_to=%d", last));
    void'($value$plusargs("dump=%s", file));
    wait (scan_tb.cycle == first);
    first_ps = longint'($realtime * 1000.0);
    $dumpfile(file);
    $dumpvars(1, scan_tb.dut);
    $dumpvars(1, scan_tb.dut.u_lane0);
    $dumpvars(1, scan_tb.dut.u_lane1);
    $dumpvars(1, scan_tb.dut.u_lane2);
    $dumpvars(1, scan_tb.dut.u_lane3);
    wait (scan_tb.cycle == last);
    last_ps = longint'($realtime * 1000.0);
    $dumpoff;
    $dumpflush;
    $display("power-modes: window %0d %0d ps, shift cycles %0d to %0d", first_ps, last_ps, first, last);
  end
endmodule
