// Control outputs known after reset, from X

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_AT = 20ns;
  localparam realtime RELEASE_AT = 80ns;
  localparam realtime RELEASE_STEP = 13ns;
  localparam realtime END_AT = 2us;

  // Every input starts unknown
  logic         clk_core;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         pwr_vdds_en;
  logic         pwr_vdds_good;
  logic [575:0] west_data;
  logic         west_valid;
  logic         west_frame;
  logic [575:0] east_data;
  logic         east_valid;
  logic         east_frame;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ess_top dut (.*);

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  // Compare the control outputs with their reset values
  task automatic check_outputs(string clock);
    logic [31:0] actual;
    logic [31:0] expected;

    actual = {reg_ack, reg_err, pwr_vdds_en, east_valid, east_frame, tdo, dut.isolate,
              dut.lane_rst_n, dut.lane_clock_en};
    expected = {6'b000000, 1'b1, 4'h0, 4'h0};
    checks++;
    if (actual !== expected || reg_rdata !== 32'd0 || east_data !== 576'd0 || scan_out !== 16'd0) begin
      errors++;
      if (errors <= 20)
        $display("xcheck: ERROR on %s at %t: reg_ack %b reg_err %b pwr_vdds_en %b east_valid %b east_frame %b tdo %b isolate %b lane_rst_n %b lane_clock_en %b reg_rdata %h scan_out %h east_data %s",
                 clock, $realtime, reg_ack, reg_err, pwr_vdds_en, east_valid, east_frame, tdo,
                 dut.isolate, dut.lane_rst_n, dut.lane_clock_en, reg_rdata, scan_out,
                 $isunknown(east_data) ? "unknown" : east_data == 0 ? "0" : "not 0");
    end
  endtask

  always @(negedge clk_core)
    if (checking)
      check_outputs("clk_core");

  always @(negedge cfg_clk)
    if (checking)
      check_outputs("cfg_clk");

  always @(posedge tck)
    if (checking)
      check_outputs("tck");

  // Run the clocks once the inputs go idle
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #5;
    clk_core = 1'b0;
    cfg_clk = 1'b0;
    tck = 1'b0;
    fork
      forever #0.339 clk_core = !clk_core;
      forever #2.5 cfg_clk = !cfg_clk;
      forever #5 tck = !tck;
    join_none
  end

  initial begin
    $display("xcheck: every input unknown");
    #5;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    pwr_vdds_good = 1'b0;
    west_data = '0;
    west_valid = 1'b0;
    west_frame = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xcheck: clocks running, inputs idle, resets unknown");

    #(RESET_AT - 5ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    checking = 1'b1;
    $display("xcheck: rst_n, cfg_rst_n and trst_n asserted at %t", RESET_AT);

    // Release one reset at a time
    #(RELEASE_AT - RESET_AT - 1ns);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %t", $realtime);
    #RELEASE_STEP;
    cfg_rst_n = 1'b1;
    $display("xcheck: cfg_rst_n released at %t", $realtime);
    #RELEASE_STEP;
    trst_n = 1'b1;
    $display("xcheck: trst_n released at %t", $realtime);

    #(END_AT - RELEASE_AT - 2 * RELEASE_STEP);
    checking = 1'b0;
    $display("xcheck: %0d checks until %t", checks, $realtime);
    if (errors == 0)
      $display("xcheck: PASS");
    else begin
      $display("xcheck: FAIL (%0d errors)", errors);
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
