// Bypass traffic for the power run

module power_modes_bypass_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 5;
  localparam int FILL = 64;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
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
  logic         trst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ess_top dut (.*);

  always #0.33895 clk_core = ~clk_core;
  always #2.5 cfg_clk = ~cfg_clk;
  always #5 tck = ~tck;

  int           beats = 4425;
  int           seed = 1;
  int           errors = 0;
  string        file = "power_modes_bypass.vcd";
  logic [577:0] sent [$];
  logic [31:0]  state;

  // the netlist runs reseed $urandom, so the data come from a generator of their own
  function automatic logic [31:0] next_word(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    longint first_ps, last_ps;
    logic [577:0] want, seen;
    void'($value$plusargs("beats=%d", beats));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dump=%s", file));
    state = 32'(seed) ^ 32'h2545_F491;

    // Release the resets: the block comes up in bypass with the lanes off
    repeat (4) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (FILL) @(negedge clk_core);
    if (pwr_vdds_en !== 1'b0) begin
      errors++;
      $display("power-modes: FAIL pwr_vdds_en %b after reset, the lanes must stay off", pwr_vdds_en);
    end
    $display("power-modes: bypass traffic, %0d beats, every cycle valid, a frame every five", beats);

    // Drive one beat a cycle and compare east with the beat LATENCY cycles earlier
    for (int beat = 0; beat < beats + LATENCY; beat++) begin
      @(negedge clk_core);
      seen = {east_valid, east_frame, east_data};
      if (beat == LATENCY) begin
        first_ps = longint'($realtime * 1000.0);
        $dumpfile(file);
        $dumpvars(1, dut);
      end
      if (beat == beats) begin
        last_ps = longint'($realtime * 1000.0);
        $dumpoff;
        $dumpflush;
      end
      if (beat >= LATENCY) begin
        want = sent.pop_front();
        if (seen !== want) begin
          errors++;
          if (errors <= 10)
            $display("power-modes: FAIL beat %0d left east as %h, expected %h", beat - LATENCY, seen, want);
        end
      end
      if (beat < beats) begin
        for (int word = 0; word < 18; word++) begin
          state = next_word(state);
          west_data[32 * word +: 32] = state;
        end
        west_valid = 1'b1;
        west_frame = beat % 5 == 0;
        sent.push_back({west_valid, west_frame, west_data});
      end else begin
        west_valid = 1'b0;
        west_frame = 1'b0;
        west_data = '0;
      end
    end

    $display("power-modes: window %0d %0d ps", first_ps, last_ps);
    if (pwr_vdds_en !== 1'b0) begin
      errors++;
      $display("power-modes: FAIL pwr_vdds_en rose during bypass traffic");
    end
    if (errors == 0) $display("power-modes: bypass PASS, %0d beats passed unchanged", beats);
    else $display("power-modes: bypass FAIL, %0d errors", errors);
    $finish;
  end
endmodule
