// Register port under resets

module reg_reset_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam logic [7:0] ID_ADDR        = 8'h00;
  localparam logic [7:0] MODE_ADDR      = 8'h01;
  localparam logic [7:0] POWER_ADDR     = 8'h02;
  localparam logic [7:0] STATUS_ADDR    = 8'h03;
  localparam logic [7:0] BIST_CTRL_ADDR = 8'h08;
  localparam logic [7:0] TBL_CTRL_ADDR  = 8'h10;
  localparam logic [7:0] TBL_ADDR_ADDR  = 8'h11;
  localparam logic [7:0] TBL_DATA_ADDR  = 8'h18;
  localparam int         CUT_SLICE      = 4;

  localparam logic [31:0] CHIP_ID      = 32'h4553_5301;
  localparam logic [31:0] POWER_RESET  = 32'hFFB4_0000;
  localparam logic [31:0] POWER_ON     = 32'hFFB4_0151;

  // Probe write of POWER: both time-out limits off their reset values, on = 0
  localparam logic [31:0] POWER_TEST   = 32'h2211_0000;
  localparam logic [31:0] POWER_FIELDS = 32'hFFFF_0001;

  localparam realtime CORE_HALF      = 338.95ps;
  localparam realtime RAMP_TIME      = 100ns;
  localparam realtime EDGE_TOLERANCE = 30ps;
  localparam int      ACCESS_TIMEOUT = 64;
  localparam int      RECOVERY       = 10;
  localparam int      REFERENCE_RUNS = 8;
  localparam int      CHECK_EVERY    = 8;
  localparam int      REPORT_LIMIT   = 40;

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

  // clk_core 677.9 ps, cfg_clk 5 ns, tck 10 ns
  always #(CORE_HALF) clk_core = !clk_core;
  always #2.5ns cfg_clk = !cfg_clk;
  always #5ns tck = !tck;

  int      errors = 0;
  int      reported = 0;
  string   case_name = "start";
  bit      checking = 1'b0;
  string   only = "";
  string   results [$];
  string   failing [$];
  int      case_failures = 0;
  realtime case_first = -1;
  realtime case_last = -1;
  realtime sweep_first = -1;
  realtime sweep_last = -1;

  function automatic string nanoseconds(input realtime value);
    return $sformatf("%.3f ns", value / 1ns);
  endfunction

  function automatic void fail(string text);
    errors++;
    reported++;
    if (reported <= REPORT_LIMIT)
      $display("reg-reset: ERROR %s: %s at %s", case_name, text, nanoseconds($realtime));
    else if (reported == REPORT_LIMIT + 1)
      $display("reg-reset: further errors of %s are counted, not shown", case_name);
  endfunction

  function automatic void note(string text);
    $display("reg-reset: %s (%s)", text, nanoseconds($realtime));
  endfunction

  // VDD_S regulator: pwr_vdds_good follows pwr_vdds_en after RAMP_TIME either way
  always begin
    wait (pwr_vdds_en === 1'b1);
    #(RAMP_TIME);
    if (pwr_vdds_en === 1'b1)
      pwr_vdds_good = 1'b1;
    wait (pwr_vdds_en !== 1'b1);
    #(RAMP_TIME);
    pwr_vdds_good = 1'b0;
  end

  // Check the port's outputs in the middle of every cfg_clk cycle
  always @(negedge cfg_clk)
    if (checking) begin
      if ($isunknown({reg_ack, reg_err, reg_rdata}))
        fail($sformatf("unknown output: reg_ack %b reg_err %b reg_rdata %h", reg_ack, reg_err, reg_rdata));
      else if (reg_ack === 1'b0 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end

  // ------------------------------------------------------------------ register port

  // Four-phase access, raised and sampled on the falling edge of cfg_clk
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    int waited;

    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for %s of 0x%02h", write ? "a write" : "a read", addr));
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    finish_handshake(addr);
  endtask

  task automatic finish_handshake(input logic [7:0] addr);
    int waited;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge for 0x%02h stays high", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;

    access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%02h refused", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, output logic err);
    access(1'b0, addr, '0, data, err);
  endtask

  // Read a register and compare it, returning whether it matched
  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string text,
                            output bit matched);
    logic [31:0] data;
    logic        err;

    reg_read(addr, data, err);
    matched = err === 1'b0 && data === expected;
    if (!matched)
      fail($sformatf("%s: 0x%02h reads 0x%08h err %b, expected 0x%08h err 0", text, addr, data, err, expected));
  endtask

  task automatic reg_wait(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                          input int tries, input string text);
    logic [31:0] data;
    logic        err;
    int          polls;

    polls = 0;
    do begin
      reg_read(addr, data, err);
      polls++;
    end while ((err !== 1'b0 || (data & mask) !== (expected & mask)) && polls < tries);
    if (err !== 1'b0 || (data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h err %b after %0d polls, expected 0x%08h (mask 0x%08h)", text,
                     addr, data, err, polls, expected, mask));
  endtask

  // ------------------------------------------------------------------ cases

  // Run every case, or those named in +only=NAME,NAME
  function automatic bit selected(input string name);
    string list;
    string key;

    if (only == "")
      return 1'b1;
    list = {",", only, ","};
    key = {",", name, ","};
    for (int index = 0; index + key.len() <= list.len(); index++)
      if (list.substr(index, index + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string span_text(input realtime first, input realtime last);
    return first < 0 ? "none" : $sformatf("%s to %s", nanoseconds(first), nanoseconds(last));
  endfunction

  // Count a failing position of the sweep and of the case
  function automatic void record_failure(input realtime at);
    failing.push_back($sformatf("%.2f", at / 1ns));
    case_failures++;
    if (sweep_first < 0 || at < sweep_first)
      sweep_first = at;
    if (at > sweep_last)
      sweep_last = at;
    if (case_first < 0 || at < case_first)
      case_first = at;
    if (at > case_last)
      case_last = at;
  endfunction

  // Report a sweep with its failing positions, and start the next
  function automatic void end_sweep(input string text, input int positions);
    string line;

    note($sformatf("%s: %0d positions, %0d fail (%s)", text, positions, failing.size(),
                   span_text(sweep_first, sweep_last)));
    if (failing.size() != 0) begin
      line = "";
      foreach (failing[index])
        line = {line, " ", failing[index]};
      $display("reg-reset: %s: failing at (ns)%s", text, line);
    end
    failing.delete();
    sweep_first = -1;
    sweep_last = -1;
  endfunction

  function automatic void start_case(input string name, input string text);
    case_name = name;
    reported = 0;
    case_failures = 0;
    case_first = -1;
    case_last = -1;
    note($sformatf("case %s: %s", name, text));
  endfunction

  // ---------------------------------------------------------- core reset during an access

  int      core_step_ps = 250;
  int      core_positions = 0;
  int      core_failures = 0;
  bit      pulse_done = 1'b1;

  function automatic logic [7:0] probe_addr(input bit write);
    return write ? POWER_ADDR : ID_ADDR;
  endfunction

  function automatic logic [31:0] normal_answer(input bit write);
    return write ? '0 : CHIP_ID;
  endfunction

  function automatic string kind_name(input bit write);
    return write ? "POWER write" : "ID read";
  endfunction

  // Raise the probe access and return its taking edge
  task automatic raise_probe(input bit write, output realtime edge_a);
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = probe_addr(write);
    reg_wdata = write ? POWER_TEST : '0;
    reg_req = 1'b1;
    @(posedge cfg_clk);
    edge_a = $realtime;
  endtask

  // Wait for reg_ack to rise, giving its time, or -1 if it never does
  task automatic wait_ack(output realtime ack_at);
    realtime deadline;

    deadline = $realtime + ACCESS_TIMEOUT * 5ns;
    while (reg_ack !== 1'b1 && $realtime < deadline)
      @(reg_ack or negedge cfg_clk);
    ack_at = reg_ack === 1'b1 ? $realtime : -1;
  endtask

  // Measure when reg_ack rises after edge A without a reset, at several clk_core phases
  task automatic core_reference(input bit write, output realtime latest);
    realtime     edge_a;
    realtime     ack_at;
    realtime     earliest;
    logic [31:0] rdata;
    logic        err;

    latest = 0;
    earliest = 1us;
    for (int run = 0; run < REFERENCE_RUNS; run++) begin
      raise_probe(write, edge_a);
      wait_ack(ack_at);
      @(negedge cfg_clk);
      rdata = reg_rdata;
      err = reg_err;
      reg_req = 1'b0;
      finish_handshake(probe_addr(write));
      if (ack_at < 0 || err !== 1'b0 || rdata !== normal_answer(write))
        fail($sformatf("reference %s: reg_ack at %s, reg_err %b reg_rdata %h", kind_name(write),
                       ack_at < 0 ? "never" : nanoseconds(ack_at - edge_a), err, rdata));
      else begin
        latest = ack_at - edge_a > latest ? ack_at - edge_a : latest;
        earliest = ack_at - edge_a < earliest ? ack_at - edge_a : earliest;
      end
      repeat (3)
        @(negedge cfg_clk);
    end
    note($sformatf("core_reset: without a reset, reg_ack rises %s to %s after edge A for the %s",
                   nanoseconds(earliest), nanoseconds(latest), kind_name(write)));
  endtask

  // One position: rst_n low for width, offset after edge A
  task automatic core_reset_position(input bit write, input realtime width, input realtime offset);
    realtime     edge_a;
    realtime     reset_at;
    realtime     ack_at;
    logic [31:0] rdata;
    logic        err;
    bit          near_edge;
    bit          after_ack;
    bit          refused;
    bit          answered;
    bit          matched;
    int          errors_before;
    string       where;

    errors_before = errors;
    where = $sformatf("%s, rst_n low %s from A + %s", kind_name(write), nanoseconds(width), nanoseconds(offset));
    raise_probe(write, edge_a);
    reset_at = edge_a + offset;

    // Pulse rst_n beside the handshake
    pulse_done = 1'b0;
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none

    wait_ack(ack_at);
    if (ack_at < 0) begin
      fail($sformatf("%s: no acknowledge", where));
      reg_req = 1'b0;
    end
    else begin
      @(negedge cfg_clk);
      rdata = reg_rdata;
      err = reg_err;
      reg_req = 1'b0;

      // Take either answer for a reset on edge A or on the rise of reg_ack
      near_edge = offset <= EDGE_TOLERANCE
                  || (reset_at >= ack_at - EDGE_TOLERANCE && reset_at <= ack_at + EDGE_TOLERANCE);
      after_ack = reset_at > ack_at + EDGE_TOLERANCE;
      refused = err === 1'b1 && rdata === '0;
      answered = err === 1'b0 && rdata === normal_answer(write);
      if (after_ack ? !answered : near_edge ? !(refused || answered) : !refused)
        fail($sformatf("%s: reg_ack rose at A + %s with reg_err %b reg_rdata %h, expected %s", where,
                       nanoseconds(ack_at - edge_a), err, rdata,
                       after_ack ? "the normal answer" : near_edge ? "either answer" : "reg_err 1 reg_rdata 0"));
    end
    finish_handshake(probe_addr(write));
    wait (pulse_done);

    // Let the core leave its reset and see the request low
    repeat (RECOVERY)
      @(negedge cfg_clk);
    if (write) begin
      reg_read(POWER_ADDR, rdata, err);
      if (err !== 1'b0 || (rdata & POWER_FIELDS) !== POWER_RESET)
        fail($sformatf("%s: POWER reads 0x%08h err %b after the reset, expected fields 0x%08h (mask 0x%08h)",
                       where, rdata, err, POWER_RESET, POWER_FIELDS));
    end
    reg_expect(ID_ADDR, CHIP_ID, {where, ": ID after the reset"}, matched);

    core_positions++;
    if (errors != errors_before)
      record_failure(offset);
  endtask

  task automatic case_core_reset();
    realtime span [2];
    realtime widths [3] = '{1ps, 300ps, 1700ps};
    int      positions_before;
    int      errors_before;

    start_case("core_reset", "rst_n pulsed from the edge that takes an access until reg_ack rises");
    errors_before = errors;
    void'($value$plusargs("core_step_ps=%d", core_step_ps));
    core_reference(1'b0, span[0]);
    core_reference(1'b1, span[1]);

    for (int kind = 0; kind < 2; kind++)
      foreach (widths[index]) begin
        positions_before = core_positions;
        for (int offset_ps = 0; offset_ps * 1ps <= span[kind] + 1ps; offset_ps += core_step_ps)
          core_reset_position(kind[0], widths[index], offset_ps * 1ps);
        end_sweep($sformatf("core_reset: %s, rst_n low %s, offsets A to A + %s", kind_name(kind[0]),
                            nanoseconds(widths[index]), nanoseconds(span[kind])), core_positions - positions_before);
      end

    core_failures = case_failures;
    results.push_back($sformatf("core_reset %0d of %0d positions fail, offsets %s after edge A", core_failures,
                                core_positions, span_text(case_first, case_last)));
    note($sformatf("case core_reset: %s", errors == errors_before ? "PASS" :
                   $sformatf("FAIL (%0d errors)", errors - errors_before)));
  endtask

  // ---------------------------------------------------------- cfg_rst_n during a table write

  int          cfg_step_ps = 200;
  int          cfg_positions = 0;
  int          cfg_failures = 0;
  logic [31:0] staging [4][8];
  bit          watching = 1'b0;
  int          ack_count = 0;
  realtime     ack_first = -1;
  logic        ack_first_err;

  // Record every rise of reg_ack while a cut access is watched
  always @(posedge reg_ack)
    if (watching) begin
      ack_count++;
      if (ack_count == 1) begin
        ack_first = $realtime;
        #1ps;
        ack_first_err = reg_err;
      end
    end

  function automatic logic [31:0] table_window(input int lane, input int engine, input int word);
    return {17'd0, 2'(lane), 1'b0, 3'(engine), 1'b0, 8'(word)};
  endfunction

  function automatic logic [31:0] slice_value(input int lane, input int slice);
    return 32'h5000_0000 | (lane << 20) | (slice << 16) | (32'h0A5C ^ (lane * 8 + slice));
  endfunction

  // Give STATUS.framing a 1: a beat 0 followed by a beat without west_valid
  task automatic framing_error();
    @(negedge clk_core);
    west_valid = 1'b1;
    west_frame = 1'b1;
    @(negedge clk_core);
    west_valid = 1'b0;
    west_frame = 1'b0;
    repeat (20)
      @(negedge clk_core);
  endtask

  // Write the staging register of a lane with its known slices
  task automatic load_staging(input int lane);
    reg_write(TBL_ADDR_ADDR, table_window(lane, 0, 0));
    for (int slice = 0; slice < 8; slice++) begin
      staging[lane][slice] = slice_value(lane, slice);
      reg_write(TBL_DATA_ADDR + 8'(slice), staging[lane][slice]);
    end
  endtask

  // Check the registers that the cut write must leave alone, and set them back if it did not
  task automatic check_others(input string where);
    bit matched;

    reg_expect(TBL_CTRL_ADDR, 32'h1, where, matched);
    if (!matched)
      reg_write(TBL_CTRL_ADDR, 32'h1);
    reg_expect(STATUS_ADDR, 32'h1, where, matched);
    if (!matched) begin
      reg_write(STATUS_ADDR, 32'h1E);
      framing_error();
    end
    reg_expect(BIST_CTRL_ADDR, 32'h0, where, matched);
    reg_expect(POWER_ADDR, POWER_ON, where, matched);
    reg_expect(MODE_ADDR, 32'h0, where, matched);
  endtask

  // Power up, open the window and fill every lane's staging register
  task automatic cfg_setup();
    bit matched;

    reg_write(POWER_ADDR, POWER_RESET | 32'h1);
    reg_wait(POWER_ADDR, POWER_ON, '1, 200, "power-up");
    reg_write(TBL_CTRL_ADDR, 32'h1);
    framing_error();
    check_others("after setup");
    for (int lane = 0; lane < 4; lane++)
      load_staging(lane);
    for (int slice = 0; slice < 8; slice++)
      reg_expect(TBL_DATA_ADDR + 8'(slice), staging[3][slice], "staging after setup", matched);
    note("cfg_reset: lanes on, window open, STATUS.framing set, four staging registers written");
  endtask

  // Measure when a TBL_DATA4 write raised lead after a rising cfg_clk edge is acknowledged
  task automatic cfg_reference(input realtime lead);
    realtime     raised;
    realtime     ack_at;
    logic        err;

    reg_write(TBL_ADDR_ADDR, table_window(0, 0, 0));
    @(posedge cfg_clk);
    #(lead);
    reg_we = 1'b1;
    reg_addr = TBL_DATA_ADDR + 8'(CUT_SLICE);
    reg_wdata = staging[0][CUT_SLICE];
    reg_req = 1'b1;
    raised = $realtime;
    wait_ack(ack_at);
    @(negedge cfg_clk);
    err = reg_err;
    reg_req = 1'b0;
    finish_handshake(reg_addr);
    if (ack_at < 0 || err !== 1'b0)
      fail($sformatf("reference TBL_DATA4 write: reg_ack at %s, reg_err %b",
                     ack_at < 0 ? "never" : nanoseconds(ack_at - raised), err));
    else
      note($sformatf("cfg_reset: without a reset, reg_ack rises at reg_req + %s for a TBL_DATA4 write at cfg_clk + %s",
                     nanoseconds(ack_at - raised), nanoseconds(lead)));
  endtask

  // One position: a write of value to TBL_DATA4, raised lead after a rising cfg_clk edge, cut by
  // cfg_rst_n delay after reg_req rises
  task automatic cfg_reset_position(input int position, input realtime lead, input realtime delay,
                                    input realtime width);
    int          lane;
    int          engine;
    int          word;
    logic [31:0] window;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] data;
    logic        err;
    realtime     raised;
    realtime     reset_at;
    bit          acknowledged;
    bit          matched;
    bit          window_lost;
    int          errors_before;
    string       where;

    errors_before = errors;
    lane = position % 4;
    engine = (position / 4) % 8;
    word = (position * 5) % 64;
    window = table_window(lane, engine, word);
    value = 32'h6B00_0000 + position * 32'h0001_0203;
    old = staging[lane][CUT_SLICE];
    where = $sformatf("reg_req at cfg_clk + %s, cfg_rst_n low %s from reg_req + %s (lane %0d engine %0d word %0d)",
                      nanoseconds(lead), nanoseconds(width), nanoseconds(delay), lane, engine, word);
    reg_write(TBL_ADDR_ADDR, window);

    // Raise the write and cut it
    @(posedge cfg_clk);
    #(lead);
    reg_we = 1'b1;
    reg_addr = TBL_DATA_ADDR + 8'(CUT_SLICE);
    reg_wdata = value;
    ack_count = 0;
    ack_first = -1;
    watching = 1'b1;
    reg_req = 1'b1;
    raised = $realtime;
    #(delay);
    cfg_rst_n = 1'b0;
    reset_at = $realtime;
    fork
      begin
        #(width);
        cfg_rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        reg_req = 1'b0;
      end
    join

    // Watch for a late acknowledge while the port restarts
    repeat (RECOVERY)
      @(negedge cfg_clk);
    watching = 1'b0;
    acknowledged = 1'b0;
    if (ack_count > 0) begin
      if (ack_first < reset_at - EDGE_TOLERANCE) begin
        acknowledged = 1'b1;
        if (ack_first_err !== 1'b0)
          fail($sformatf("%s: write acknowledged before the reset with reg_err %b", where, ack_first_err));
      end
      else if (ack_first > reset_at + EDGE_TOLERANCE)
        fail($sformatf("%s: acknowledge for the cut access at reg_req + %s", where,
                       nanoseconds(ack_first - raised)));
      if (ack_count > 1)
        fail($sformatf("%s: reg_ack rose %0d times", where, ack_count));
    end

    // Read the window and the staging register back
    reg_expect(TBL_ADDR_ADDR, window, where, matched);
    window_lost = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      reg_read(TBL_DATA_ADDR + 8'(slice), data, err);
      if (err !== 1'b0) begin
        fail($sformatf("%s: TBL_DATA%0d read refused", where, slice));
        window_lost = 1'b1;
      end
      else if (slice == CUT_SLICE) begin
        if (data === value)
          staging[lane][slice] = value;
        else if (data !== old || acknowledged)
          fail($sformatf("%s: TBL_DATA%0d reads 0x%08h, expected %s0x%08h", where, slice, data,
                         acknowledged ? "" : $sformatf("0x%08h or ", old), value));
      end
      else if (data !== staging[lane][slice])
        fail($sformatf("%s: TBL_DATA%0d reads 0x%08h, expected 0x%08h", where, slice, data,
                       staging[lane][slice]));
    end

    // Check the other registers now and then, and after any fault
    if (position % CHECK_EVERY == 0 || errors != errors_before || window_lost)
      check_others(where);

    // Put the window and the staging register back
    if (errors != errors_before) begin
      reg_write(TBL_ADDR_ADDR, window);
      for (int slice = 0; slice < 8; slice++)
        reg_write(TBL_DATA_ADDR + 8'(slice), staging[lane][slice]);
    end

    cfg_positions++;
    if (errors != errors_before)
      record_failure(delay);
  endtask

  task automatic case_cfg_reset();
    realtime widths [4] = '{200ps, 1100ps, 3700ps, 10ns};
    realtime leads [2] = '{100ps, 2.5ns};
    int      delays_ps [$];
    int      position;
    int      errors_before;

    start_case("cfg_reset", "cfg_rst_n during a write of TBL_DATA4 with the table window open");
    errors_before = errors;
    void'($value$plusargs("cfg_step_ps=%d", cfg_step_ps));
    for (int delay_ps = 0; delay_ps <= 20000; delay_ps += cfg_step_ps)
      delays_ps.push_back(delay_ps);
    delays_ps.push_back(6600);
    delays_ps.sort();
    delays_ps = delays_ps.unique();
    cfg_setup();
    foreach (leads[lead_index])
      cfg_reference(leads[lead_index]);

    position = 0;
    foreach (leads[lead_index])
      foreach (widths[index]) begin
        foreach (delays_ps[delay_index]) begin
          cfg_reset_position(position, leads[lead_index], delays_ps[delay_index] * 1ps, widths[index]);
          position++;
        end
        end_sweep($sformatf("cfg_reset: reg_req at cfg_clk + %s, cfg_rst_n low %s, delays reg_req + 0 to 20 ns",
                            nanoseconds(leads[lead_index]), nanoseconds(widths[index])), delays_ps.size());
      end
    check_others("at the end");

    cfg_failures = case_failures;
    results.push_back($sformatf("cfg_reset %0d of %0d positions fail, delays %s after reg_req", cfg_failures,
                                cfg_positions, span_text(case_first, case_last)));
    note($sformatf("case cfg_reset: %s", errors == errors_before ? "PASS" :
                   $sformatf("FAIL (%0d errors)", errors - errors_before)));
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("only=%s", only));

    // Reset everything, lanes off
    #40ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    #100ns;
    checking = 1'b1;
    note("resets released");

    if (selected("core_reset"))
      case_core_reset();
    if (selected("cfg_reset"))
      case_cfg_reset();

    checking = 1'b0;
    foreach (results[index])
      $display("reg-reset: result %s", results[index]);
    if (errors == 0)
      $display("reg-reset: PASS");
    else begin
      $display("reg-reset: FAIL (%0d errors: %0d core_reset and %0d cfg_reset positions)", errors, core_failures,
               cfg_failures);
      $error("reg-reset failed");
    end
    $finish;
  end

  initial begin
    int limit_us;

    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    $display("reg-reset: FAIL time-out after %0d us", limit_us);
    $fatal(1, "reg-reset timed out");
  end

endmodule
