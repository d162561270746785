// Bypass with the lanes off, four-state

// Drive every output of a lane to X ahead of its clamps, as an unpowered lane does
`define LANE_OFF(lane) \
  force dut.lane.amp_data = 'x; \
  force dut.lane.tbl_ack = 'x; \
  force dut.lane.tbl_err = 'x; \
  force dut.lane.tbl_rdata = 'x; \
  force dut.lane.tbl_bound_err = 'x; \
  force dut.lane.tbl_parity_err = 'x; \
  force dut.lane.bist_busy = 'x; \
  force dut.lane.bist_done = 'x; \
  force dut.lane.bist_fail = 'x; \
  force dut.lane.scan_out = 'x;

module lanes_off_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1024;
  localparam int BEAT_BITS = 580;
  localparam int ACCESS_TIMEOUT = 64;
  localparam logic [7:0] UNLISTED [7] = '{8'h07, 8'h0A, 8'h0B, 8'h13, 8'h17, 8'h20, 8'hFF};

  logic         clk_core = 1'b0;
  logic         rst_n;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         pwr_vdds_en;
  logic         pwr_vdds_good = 1'b0;
  logic [575:0] west_data = '0;
  logic         west_valid = 1'b0;
  logic         west_frame = 1'b0;
  logic [575:0] east_data;
  logic         east_valid;
  logic         east_frame;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ess_top dut (.*);

  // clk_core at 678 ps, cfg_clk 5 ns, tck 10 ns
  always #0.339 clk_core = !clk_core;
  always #2.5 cfg_clk = !cfg_clk;
  always #5 tck = !tck;

  logic [BEAT_BITS-1:0] west_beats [MAX_BEATS];
  logic [BEAT_BITS-1:0] east_beats [MAX_BEATS];
  string                case_dir = "tests/cases";
  string                case_name = "bypass_random";
  int                   beats = 0;
  int                   errors = 0;
  int                   unknown_cycles = 0;
  int                   accesses = 0;
  int                   compared = 0;
  int                   valid_beats = 0;
  bit                   checking = 1'b0;

  // Report an error, the first few in full
  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("lanes-off: ERROR %s at %t", text, $realtime);
  endtask

  // Check the outputs that must be known once reset has acted
  task automatic check_known(string clock);
    if ($isunknown({east_data, east_valid, east_frame, reg_ack, reg_rdata, reg_err, pwr_vdds_en,
                    tdo, scan_out})) begin
      unknown_cycles++;
      fail($sformatf("unknown output on %s: east_valid %b east_frame %b east_data %s reg_ack %b reg_err %b reg_rdata %h pwr_vdds_en %b tdo %b scan_out %h",
                     clock, east_valid, east_frame, $isunknown(east_data) ? "X" : "known", reg_ack,
                     reg_err, reg_rdata, pwr_vdds_en, tdo, scan_out));
    end
  endtask

  always @(negedge clk_core)
    if (checking)
      check_known("clk_core");

  always @(negedge cfg_clk)
    if (checking)
      check_known("cfg_clk");

  always @(posedge tck)
    if (checking)
      check_known("tck");

  // Four-phase register access on cfg_clk
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    int wait_cycles;

    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for address 0x%02h", addr));
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge stuck for address 0x%02h", addr));
    accesses++;
  endtask

  task automatic expect_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                               input logic [31:0] expected, input logic expected_err);
    logic [31:0] rdata;
    logic        err;

    access(write, addr, wdata, rdata, err);
    if (rdata !== expected || err !== expected_err)
      fail($sformatf("%s 0x%02h gave data %h err %b, expected %h err %b", write ? "write" : "read",
                     addr, rdata, err, expected, expected_err));
  endtask

  // Read every register with the lanes off and traffic in bypass
  task automatic read_registers(string when);
    int errors_before;

    errors_before = errors;
    expect_access(0, 8'h00, 0, 32'h4553_5301, 0);
    expect_access(0, 8'h01, 0, 32'h0, 0);
    expect_access(0, 8'h02, 0, 32'hFFB4_0000, 0);
    expect_access(0, 8'h04, 0, 32'h0, 0);
    expect_access(0, 8'h05, 0, 32'h0, 0);
    expect_access(0, 8'h06, 0, 32'h0, 0);
    expect_access(0, 8'h08, 0, 32'h0, 0);
    expect_access(0, 8'h09, 0, 32'h0, 0);
    for (int lane = 0; lane < 4; lane++)
      expect_access(0, 8'h0C + 8'(lane), 0, 32'h0, 0);
    expect_access(0, 8'h10, 0, 32'h0, 0);
    expect_access(0, 8'h11, 0, 32'h0, 0);

    // TBL_CMD is write-only, and the table window is closed
    expect_access(0, 8'h12, 0, 32'h0, 1);
    for (int slice = 0; slice < 8; slice++)
      expect_access(0, 8'h18 + 8'(slice), 0, 32'h0, 1);

    // unlisted addresses are refused
    foreach (UNLISTED[index])
      expect_access(0, UNLISTED[index], 0, 32'h0, 1);

    // shaped mode needs the lanes on
    expect_access(1, 8'h01, 32'h1, 32'h0, 1);
    expect_access(0, 8'h01, 0, 32'h0, 0);
    $display("lanes-off: registers read %s, %0d errors", when, errors - errors_before);
  endtask

  // Present west line j and expect east line j in cycle j
  task automatic run_traffic();
    logic [BEAT_BITS-1:0] east_now;

    @(negedge clk_core);
    for (int cycle = 0; cycle < beats; cycle++) begin
      east_now = {2'b00, east_valid, east_frame, east_data};
      if (east_now !== east_beats[cycle])
        fail($sformatf("east beat %0d: valid %b frame %b data %h, expected valid %b frame %b data %h",
                       cycle, east_valid, east_frame, east_data, east_beats[cycle][577],
                       east_beats[cycle][576], east_beats[cycle][575:0]));
      compared++;
      valid_beats += east_valid === 1'b1;
      {west_valid, west_frame, west_data} = west_beats[cycle][577:0];
      @(negedge clk_core);
    end
    {west_valid, west_frame, west_data} = '0;
  endtask

  initial begin
    string west_file;
    string east_file;
    logic [31:0] status;
    logic        err;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cases=%s", case_dir));
    west_file = {case_dir, "/", case_name, "_west.hex"};
    east_file = {case_dir, "/", case_name, "_east.hex"};
    for (int index = 0; index < MAX_BEATS; index++) begin
      west_beats[index] = 'x;
      east_beats[index] = 'x;
    end
    $readmemh(west_file, west_beats);
    $readmemh(east_file, east_beats);
    while (beats < MAX_BEATS && !$isunknown(west_beats[beats]))
      beats++;
    if (beats == 0 || $isunknown(east_beats[beats - 1]) || !$isunknown(east_beats[beats]))
      fail($sformatf("cannot read %0d matching beats from %s and %s", beats, west_file, east_file));
    $display("lanes-off: %0d beats from %s", beats, west_file);

    // The lanes are never powered
    `LANE_OFF(u_lane0)
    `LANE_OFF(u_lane1)
    `LANE_OFF(u_lane2)
    `LANE_OFF(u_lane3)

    // Assert the three resets, then check every cycle
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #0.5;
    checking = 1'b1;
    $display("lanes-off: resets asserted, lanes forced to X, checking outputs from %t", $realtime);
    #40;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    #100;
    $display("lanes-off: resets released");

    read_registers("after reset");

    fork
      run_traffic();
      read_registers("during traffic");
    join
    $display("lanes-off: %0d east beats compared, %0d valid", compared, valid_beats);

    access(0, 8'h03, 0, status, err);
    if (err !== 1'b0 || $isunknown(status) || status[31:1] !== 31'd0)
      fail($sformatf("STATUS read gave %h err %b", status, err));
    $display("lanes-off: STATUS 0x%08h after traffic", status);

    repeat (20)
      @(negedge cfg_clk);
    checking = 1'b0;
    $display("lanes-off: %0d register accesses, %0d checks with unknown outputs", accesses,
             unknown_cycles);
    if (errors == 0)
      $display("lanes-off: PASS");
    else begin
      $display("lanes-off: FAIL (%0d errors)", errors);
      $error("lanes-off failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("lanes-off: TIME-OUT");
    $fatal(1, "lanes-off timed out");
  end

endmodule
