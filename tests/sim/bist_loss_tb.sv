// Lane BIST cut off by a supply loss, seen at the TAP

// Drive every output of a lane to X ahead of its clamps, as a lane whose supply has left its range does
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

`define LANE_ON(lane) \
  release dut.lane.amp_data; \
  release dut.lane.tbl_ack; \
  release dut.lane.tbl_err; \
  release dut.lane.tbl_rdata; \
  release dut.lane.tbl_bound_err; \
  release dut.lane.tbl_parity_err; \
  release dut.lane.bist_busy; \
  release dut.lane.bist_done; \
  release dut.lane.bist_fail; \
  release dut.lane.scan_out;

module bist_loss_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam logic [7:0] ID_ADDR        = 8'h00;
  localparam logic [7:0] POWER_ADDR     = 8'h02;
  localparam logic [7:0] STATUS_ADDR    = 8'h03;
  localparam logic [7:0] BIST_CTRL_ADDR = 8'h08;
  localparam logic [7:0] BIST_LANE_ADDR = 8'h0C;

  localparam logic [31:0] CHIP_ID      = 32'h4553_5301;
  localparam logic [31:0] POWER_LIMITS = 32'hFFB4_0000;
  localparam logic [3:0]  TAP_MBIST    = 4'b1000;

  localparam realtime CORE_PERIOD    = 0.6779ns;
  localparam realtime TCK_PERIOD     = 10ns;
  localparam int      SCAN_STEPS     = 12;
  localparam int      DR_BITS        = 8;
  localparam int      ACCESS_TIMEOUT = 400;
  localparam int      MAX_CAPTURES   = 40;
  localparam int      DELAY_MIN      = 300;
  localparam int      DELAY_MAX      = 1800;
  localparam realtime RAMP_UP        = 120ns;
  localparam realtime FALL_TIME      = 150ns;
  localparam realtime LEAD           = 5ns;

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

  // clk_core 677.9 ps and cfg_clk 5 ns. tck runs at 10 ns, and a low phase can be stretched
  // once to move tck against clk_core. Every stretch is a whole number of 100 fs, so that no
  // tck edge meets a clk_core edge.
  realtime tck_stretch = 0;

  always #0.33895 clk_core = !clk_core;
  always #2.5 cfg_clk = !cfg_clk;

  always begin
    #(TCK_PERIOD / 2 + tck_stretch);
    tck_stretch = 0;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  end

  // The lane macro models of this run lose their words on this edge
  bit    vdds_lost = 1'b0;
  int    memories_lost = 0;
  bit    vdds_up = 1'b0;

  int    cycle = 0;
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "start";

  // Number the clk_core cycles: cycle n begins with the edge that sets cycle to n
  realtime clock_edge = 0;

  always @(posedge clk_core) begin
    cycle++;
    clock_edge = $realtime;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors - case_errors <= 12)
      $display("bist-loss: ERROR %s: %s at %t (cycle %0d)", case_name, text, $realtime, cycle);
  endfunction

  function automatic void note(input string text);
    $display("bist-loss: %s (%t, cycle %0d)", text, $realtime, cycle);
  endfunction

  // Record the last rising tck edges: time, clk_core cycle and phase within that cycle
  localparam int RISES = 64;

  int      rise_count = 0;
  realtime rise_time [RISES];
  int      rise_cycle [RISES];
  realtime rise_phase [RISES];

  always @(posedge tck) begin
    rise_time[rise_count % RISES] = $realtime;
    rise_cycle[rise_count % RISES] = cycle;
    rise_phase[rise_count % RISES] = $realtime - clock_edge;
    rise_count++;
  end

  // Find the rising tck edge lag edges before the one at time at
  function automatic int rise_before(input realtime at, input int lag);
    for (int back = 1; back <= RISES - lag && back <= rise_count; back++)
      if (rise_time[(rise_count - back) % RISES] == at)
        return (rise_count - back - lag) % RISES;
    return -1;
  endfunction

  // ------------------------------------------------------------------ lanes and regulator

  task automatic lanes_down();
    vdds_up = 1'b0;
    `LANE_OFF(u_lane0)
    `LANE_OFF(u_lane1)
    `LANE_OFF(u_lane2)
    `LANE_OFF(u_lane3)
    memories_lost = 0;
    vdds_lost = 1'b1;
    #1ps;
    vdds_lost = 1'b0;
  endtask

  task automatic lanes_up();
    `LANE_ON(u_lane0)
    `LANE_ON(u_lane1)
    `LANE_ON(u_lane2)
    `LANE_ON(u_lane3)
    vdds_up = 1'b1;
  endtask

  // Take VDD_S out of range LEAD after the pin falls, unless it has risen again
  task automatic out_of_range();
    fork
      begin
        #(LEAD);
        if (vdds_up && pwr_vdds_good !== 1'b1)
          lanes_down();
      end
    join_none
  endtask

  // pwr_vdds_good rises RAMP_UP after pwr_vdds_en and falls FALL_TIME after it falls. After a
  // supply loss the pin stays low until pwr_vdds_en has fallen.
  bit      held_low = 1'b0;
  realtime high_time = 0;
  realtime low_time = 0;

  always begin
    #1ns;
    if (pwr_vdds_en === 1'b1 && !held_low) begin
      low_time = 0;
      if (!pwr_vdds_good) begin
        high_time += 1ns;
        if (high_time >= RAMP_UP) begin
          lanes_up();
          pwr_vdds_good = 1'b1;
        end
      end
    end
    else begin
      high_time = 0;
      if (pwr_vdds_en !== 1'b1)
        held_low = 1'b0;
      if (pwr_vdds_good) begin
        low_time += 1ns;
        if (low_time >= FALL_TIME) begin
          pwr_vdds_good = 1'b0;
          out_of_range();
        end
      end
    end
  end

  task automatic supply_loss();
    held_low = 1'b1;
    pwr_vdds_good = 1'b0;
    out_of_range();
  endtask

  // ------------------------------------------------------------------ register port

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
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input string text);
    logic [31:0] rdata;
    logic        err;

    access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("%s: write of 0x%08h to 0x%02h ended with reg_err %b", text, data, addr, err));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic err;

    access(1'b0, addr, '0, data, err);
    if (err !== 1'b0)
      fail($sformatf("read of 0x%02h ended with reg_err %b", addr, err));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string text);
    logic [31:0] data;

    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", text, addr, data, expected,
                     mask));
  endtask

  task automatic reg_wait(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                          input int tries, input string text);
    logic [31:0] data;
    int          polls;

    polls = 0;
    do begin
      reg_read(addr, data);
      polls++;
    end while ((data & mask) !== (expected & mask) && polls < tries);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h after %0d polls, expected 0x%08h (mask 0x%08h)", text, addr,
                     data, polls, expected, mask));
  endtask

  // ------------------------------------------------------------------ TAP

  task automatic tap_step(input bit tms_bit, input bit tdi_bit, output logic tdo_bit);
    @(negedge tck);
    tms = tms_bit;
    tdi = tdi_bit;
    @(posedge tck);
    tdo_bit = tdo;
  endtask

  task automatic tap_reset();
    logic unused;

    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Load the instruction register from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] instruction);
    logic unused;

    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // One scan of the MBIST register from Select-DR-Scan, SCAN_STEPS tck cycles, ending in
  // Select-DR-Scan or, with last set, in Run-Test/Idle. Gives the capture, the time of the
  // capture edge and that of the edge that enters Update-DR.
  task automatic mbist_scan(input logic [7:0] update, input bit last, output logic [7:0] capture,
                            output realtime capture_at, output realtime update_at);
    logic unused;

    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_at = $realtime;
    for (int index = 0; index < DR_BITS; index++)
      tap_step(index == DR_BITS - 1, update[index], capture[index]);
    tap_step(1'b1, 1'b0, unused);
    update_at = $realtime;
    tap_step(!last, 1'b0, unused);
  endtask

  // ------------------------------------------------------------------ sweep

  // Name cycle p + offset
  function automatic string cycle_text(input int offset);
    if (offset == 0)
      return "p";
    return offset > 0 ? $sformatf("p+%0d", offset) : $sformatf("p-%0d", -offset);
  endfunction

  // A capture is taken to show the status sampled lag rising edges before it, as after a
  // two-flop synchronizer. The fall is placed for that lag, and every capture is judged.
  int cases = 180;
  int first = 0;
  int lag = 2;
  int mask_forced = 0;
  int delay_forced = 0;
  int position_forced = 0;

  // Captures sorted by the cycle in which their status was sampled, p-2 to p+9 and those
  // before and after: not done, all done with any fail, all done without any fail
  localparam int POSITION_LOW = -2;
  localparam int POSITION_HIGH = 9;

  int      seen_busy [POSITION_LOW-1:POSITION_HIGH+1];
  int      seen_failed [POSITION_LOW-1:POSITION_HIGH+1];
  int      seen_passed [POSITION_LOW-1:POSITION_HIGH+1];
  int      phase_cover [8];
  int      false_passes = 0;
  int      judged = 0;
  string   false_list [$];

  // Case i: lane mask 1 to 15, target position 1 to 6 and a spread of delays, tck stretches
  // and fall phases
  function automatic int case_mask(input int index);
    return mask_forced != 0 ? mask_forced : 1 + index % 15;
  endfunction

  function automatic int case_position(input int index);
    return position_forced != 0 ? position_forced : 1 + index / 15 % 6;
  endfunction

  function automatic int case_delay(input int index);
    return delay_forced != 0 ? delay_forced : DELAY_MIN + index * 373 % (DELAY_MAX - DELAY_MIN - 180);
  endfunction

  function automatic realtime case_stretch(input int index);
    return real'(int'(10.0 * CORE_PERIOD / 1ps * (index * 3 % 8) / 8.0)) * 0.1ps;
  endfunction

  function automatic realtime case_fall_phase(input int index);
    return 50ps + (index * 5 % 13) * 48ps;
  endfunction

  // Power the lanes, start a lane BIST from the TAP, drop the pin in the cycle that puts the
  // sampling edge of a capture at the target position after it, and capture until the run is
  // seen over
  task automatic run_case(input int index);
    int          mask;
    int          position;
    int          delay;
    realtime     fall_phase;
    logic [7:0]  capture;
    logic [7:0]  update;
    realtime     capture_at;
    realtime     update_at;
    int          start_cycle;
    int          fall_cycle;
    int          target;
    bit          fall_placed;
    bit          started;
    bit          over;
    int          after_over;
    int          captures;
    bit          closing;
    logic        unused;

    mask = case_mask(index);
    position = case_position(index);
    delay = case_delay(index);
    fall_phase = case_fall_phase(index);
    case_name = $sformatf("case %0d", index);
    case_errors = errors;

    // Power up and move tck against clk_core
    reg_write(STATUS_ADDR, 32'h1F, "clear STATUS");
    reg_write(POWER_ADDR, POWER_LIMITS | 32'h1, "power-up");
    reg_wait(POWER_ADDR, 32'h0000_0151, 32'h0000_01F1, 100, "lanes on");
    tck_stretch = case_stretch(index);
    repeat (3)
      @(posedge tck);

    // Start from Run-Test/Idle
    tap_step(1'b1, 1'b0, unused);
    update = 8'h20 | 8'(mask);
    mbist_scan(update, 1'b0, capture, capture_at, update_at);
    start_cycle = cycle;
    update = {4'b0000, 4'(mask)};
    fall_cycle = -1;
    target = -1;
    fall_placed = 1'b0;
    started = 1'b0;
    over = 1'b0;
    after_over = 0;
    captures = 0;
    closing = 1'b0;

    fork
      // Place the fall from the first capture edge of the loop on
      begin
        realtime first_capture;
        realtime sample_at;
        int      sample_cycle;

        wait (captures == 1);
        first_capture = capture_at;
        #10ps;
        for (int scan = 1; scan < MAX_CAPTURES && target < 0; scan++) begin
          sample_at = first_capture + scan * SCAN_STEPS * TCK_PERIOD - lag * TCK_PERIOD;
          sample_cycle = cycle + int'($floor((sample_at - clock_edge) / CORE_PERIOD));
          if (sample_cycle - position >= start_cycle + delay) begin
            target = scan + 1;
            fall_cycle = sample_cycle - position;
          end
        end
        if (target < 0 || cycle >= fall_cycle)
          fail($sformatf("no capture edge to place the fall %0d cycles after the start", delay));
        else begin
          if (fall_cycle - start_cycle > DELAY_MAX)
            fail($sformatf("fall placed %0d cycles after the start", fall_cycle - start_cycle));
          wait (cycle == fall_cycle);
          #(fall_phase);
          supply_loss();
          fall_placed = 1'b1;
        end
      end

      // Capture until the run is seen over, and two more
      while (!closing) begin
        int sample;
        int where;

        closing = after_over == 2 || captures == MAX_CAPTURES - 1;
        mbist_scan(update, closing, capture, capture_at, update_at);
        captures++;

        // Let the edge record settle before looking it up
        #10ps;
        sample = rise_before(capture_at, lag);
        where = fall_placed ? rise_cycle[sample] - fall_cycle : POSITION_LOW - 1;
        if (capture[0] === 1'b1)
          started = 1'b1;
        if ($isunknown(capture))
          fail($sformatf("capture %0d is 0x%02h", captures, capture));
        else if (capture[2] === 1'b1)
          fail($sformatf("capture %0d is 0x%02h: STATUS.bist_refused, the start was refused", captures, capture));
        else if (capture[0] === 1'b1 && capture[1] !== 1'b1)
          fail($sformatf("capture %0d is 0x%02h: busy without the TAP owning BIST", captures, capture));
        if (started) begin
          int bucket;

          judged++;
          bucket = where < POSITION_LOW ? POSITION_LOW - 1 : where > POSITION_HIGH ? POSITION_HIGH + 1 : where;
          if (capture[4] !== 1'b1)
            seen_busy[bucket]++;
          else if (capture[3] === 1'b1)
            seen_failed[bucket]++;
          else
            seen_passed[bucket]++;
          if (captures == target) begin
            phase_cover[int'($floor(rise_phase[sample] / CORE_PERIOD * 8))]++;
            if (where != position)
              fail($sformatf("capture %0d was placed to sample in cycle %s and sampled in %s", captures,
                             cycle_text(position), fall_placed ? cycle_text(where) : "a cycle before the fall"));
          end
          if (capture[4] === 1'b1 && capture[3] !== 1'b1) begin
            string text;

            false_passes++;
            text = $sformatf("mask 0x%01h: capture %0d reads 0x%02h (all done 1, any fail 0), status sampled in cycle %s (%.1f ps into it), pin fell in cycle p = start + %0d, %.1f ps into it",
                             mask, captures, capture, fall_placed ? cycle_text(where) : "before the fall",
                             rise_phase[sample] / 1ps, fall_cycle - start_cycle, fall_phase / 1ps);
            false_list.push_back($sformatf("case %0d %s", index, text));
            fail(text);
          end
          if (capture[4] === 1'b1 && capture[0] === 1'b0)
            over = 1'b1;
        end
        if (over)
          after_over++;
      end
    join

    if (!started)
      fail("the run was never captured busy");
    if (!over)
      fail($sformatf("the run not seen over after %0d captures", captures));
    if (capture !== 8'h18)
      fail($sformatf("the last capture reads 0x%02h, expected 0x18 (all done, any fail)", capture));

    // Check the lanes' bits and the cause with the lanes off
    reg_wait(POWER_ADDR, 32'h0, 32'h0000_01F1, 100, "state 0 after the loss");
    reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "STATUS.supply_lost");
    reg_expect(BIST_CTRL_ADDR, 32'h0, 32'h1, "BIST_CTRL.busy");
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        reg_expect(BIST_LANE_ADDR + 8'(lane), '1, '1, $sformatf("BIST_LANE%0d of a run cut off", lane));

    note($sformatf("case %0d: mask 0x%01h, pin fell %0d cycles after the start, capture %0d sampled in cycle %s, %0d captures, %s",
                   index, mask, fall_cycle - start_cycle, target, cycle_text(position), captures,
                   errors == case_errors ? "PASS" : $sformatf("FAIL (%0d errors)", errors - case_errors)));
  endtask

  initial begin
    int    last;
    string line;

    // Take the cases to run (first, cases) and any field to force in all of them
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("mask=%d", mask_forced));
    void'($value$plusargs("delay=%d", delay_forced));
    void'($value$plusargs("position=%d", position_forced));
    last = first + cases - 1;
    note($sformatf("cases %0d to %0d; each capture edge comes %0d tck periods after the edge that samples the status",
                   first, last, lag));

    // The lanes start unpowered
    lanes_down();
    if (memories_lost != 64)
      fail($sformatf("%0d lane macro models take the supply, expected 64", memories_lost));

    // Release the resets and select MBIST
    #20ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (12)
      @(negedge clk_core);
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID after reset");
    tap_reset();
    tap_instruction(TAP_MBIST);

    for (int index = first; index <= last; index++)
      run_case(index);

    // Sum up by position and by phase
    case_name = "summary";
    for (int where = POSITION_LOW - 1; where <= POSITION_HIGH + 1; where++)
      note($sformatf("captures sampled %s: %0d not done, %0d done with any fail, %0d done without any fail",
                     where < POSITION_LOW ? $sformatf("before %s", cycle_text(POSITION_LOW)) :
                     where > POSITION_HIGH ? $sformatf("after %s", cycle_text(POSITION_HIGH)) :
                     $sformatf("in %s", cycle_text(where)), seen_busy[where], seen_failed[where], seen_passed[where]));
    line = "";
    foreach (phase_cover[eighth])
      line = {line, $sformatf(" %0d", phase_cover[eighth])};
    note($sformatf("targeted captures by the eighth of the cycle in which their status was sampled:%s", line));
    note($sformatf("%0d captures judged, %0d show all done with any fail 0", judged, false_passes));
    foreach (false_list[index])
      $display("bist-loss: done without fail: %s", false_list[index]);
    if (errors == 0)
      $display("bist-loss: PASS");
    else begin
      $display("bist-loss: FAIL (%0d errors, %0d captures show all done with any fail 0)", errors, false_passes);
      $error("bist-loss failed");
    end
    $finish;
  end

  initial begin
    int limit_us;

    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    $display("bist-loss: FAIL time-out after %0d us in %s", limit_us, case_name);
    $fatal(1, "bist-loss timed out");
  end

endmodule
