// Block with fewer engines a lane than MAX_ENGINES, built from a package whose ENGINES is
// lowered (make sim-engines builds one with ENGINES = 4)

module engines_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam int ENGINES = ess_pkg::ENGINES;

  localparam logic [7:0] ID_ADDR        = 8'h00;
  localparam logic [7:0] MODE_ADDR      = 8'h01;
  localparam logic [7:0] POWER_ADDR     = 8'h02;
  localparam logic [7:0] STATUS_ADDR    = 8'h03;
  localparam logic [7:0] DROPS_ADDR     = 8'h04;
  localparam logic [7:0] BOUND_ADDR     = 8'h05;
  localparam logic [7:0] PARITY_ADDR    = 8'h06;
  localparam logic [7:0] BIST_CTRL_ADDR = 8'h08;
  localparam logic [7:0] BIST_LANE_ADDR = 8'h0C;
  localparam logic [7:0] TBL_CTRL_ADDR  = 8'h10;
  localparam logic [7:0] TBL_ADDR_ADDR  = 8'h11;
  localparam logic [7:0] TBL_CMD_ADDR   = 8'h12;
  localparam logic [7:0] TBL_DATA_ADDR  = 8'h18;

  localparam logic [31:0] CHIP_ID      = 32'h4553_5301;
  localparam logic [31:0] POWER_LIMITS = 32'hFFB4_0000;
  localparam logic [3:0]  TAP_MBIST    = 4'b1000;
  localparam logic [3:0]  ALL_LANES    = 4'hF;

  localparam int      MAX_BEATS      = 4096;
  localparam int      SHAPED_LATENCY = 30;
  localparam int      FRAME_BEATS    = 5;
  localparam int      LABELS         = 192;
  localparam int      ACCESS_TIMEOUT = 400;
  localparam realtime RAMP_UP        = 120ns;
  localparam realtime FALL_TIME      = 150ns;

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
  always #0.33895 clk_core = !clk_core;
  always #2.5 cfg_clk = !cfg_clk;
  always #5 tck = !tck;

  int    cycle = 0;
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "start";
  string results [$];

  always @(posedge clk_core)
    cycle++;

  function automatic void fail(input string text);
    errors++;
    if (errors - case_errors <= 16)
      $display("engines: ERROR %s: %s at %t (cycle %0d)", case_name, text, $realtime, cycle);
  endfunction

  function automatic void note(input string text);
    $display("engines: %s (%t, cycle %0d)", text, $realtime, cycle);
  endfunction

  // Macros 0 to 7 are the count tables of engines 0 to 7, and 8 to 15 their subsequence tables
  function automatic logic [15:0] fitted_macros();
    logic [15:0] macros;

    macros = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      macros[engine] = 1'b1;
      macros[8 + engine] = 1'b1;
    end
    return macros;
  endfunction

  // ------------------------------------------------------------------ regulator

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
        if (high_time >= RAMP_UP)
          pwr_vdds_good = 1'b1;
      end
    end
    else begin
      high_time = 0;
      if (pwr_vdds_en !== 1'b1)
        held_low = 1'b0;
      if (pwr_vdds_good) begin
        low_time += 1ns;
        if (low_time >= FALL_TIME)
          pwr_vdds_good = 1'b0;
      end
    end
  end

  // Drop the pin 200 ps into the next cycle and keep it low
  task automatic supply_loss(output int fall_cycle);
    @(posedge clk_core);
    #0.2ns;
    fall_cycle = cycle;
    held_low = 1'b1;
    pwr_vdds_good = 1'b0;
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

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input string text = "");
    logic [31:0] rdata;
    logic        err;

    access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("%swrite of 0x%08h to 0x%02h ended with reg_err %b", text == "" ? "" : {text, ": "}, data,
                     addr, err));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic err;

    access(1'b0, addr, '0, data, err);
    if (err !== 1'b0)
      fail($sformatf("read of 0x%02h ended with reg_err %b", addr, err));
  endtask

  task automatic reg_refused(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             input string text);
    logic [31:0] rdata;
    logic        err;

    access(write, addr, data, rdata, err);
    if (err !== 1'b1 || rdata !== '0)
      fail($sformatf("%s: %s of 0x%02h gave reg_err %b data 0x%08h, expected a refusal", text,
                     write ? "write" : "read", addr, err, rdata));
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

  // Shift the instruction or a data register from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int bits, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic unused;

    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < bits; index++)
      tap_step(index == bits - 1, data_in[index], data_out[index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture the MBIST register, updating it with the lane mask and no start. The second
  // capture is returned, so that the status has had a full scan to cross to tck.
  task automatic tap_status(output logic [7:0] capture);
    logic [31:0] data;

    tap_shift(1'b1, 4, {28'd0, TAP_MBIST}, data);
    tap_shift(1'b0, 8, {28'd0, ALL_LANES}, data);
    tap_shift(1'b0, 8, {28'd0, ALL_LANES}, data);
    capture = data[7:0];
  endtask

  // ------------------------------------------------------------------ power

  task automatic power_up(input string text);
    reg_write(POWER_ADDR, POWER_LIMITS | 32'h1, text);
    reg_wait(POWER_ADDR, 32'h0000_0151, 32'h0000_01F1, 100, {text, ": lanes on"});
  endtask

  task automatic power_down(input string text);
    reg_write(POWER_ADDR, POWER_LIMITS, text);
    reg_wait(POWER_ADDR, 32'h0, 32'h0000_01F1, 100, {text, ": state 0"});
  endtask

  // ------------------------------------------------------------------ tables

  logic [255:0] count_words [64];
  logic [63:0]  subseq_words [256];
  string        case_dir = "tests/cases";
  bit           tables_loaded = 1'b0;

  // Engine fields of the broadcast loads, one for each count segment and each quarter of the
  // subsequence table. With TBL_ADDR[12] set the field names no engine.
  int count_engine [4] = '{4, 0, 5, 6};
  int subseq_engine [4] = '{7, 6, 0, 4};

  function automatic logic [31:0] table_addr(input int word, input bit table_select, input int engine,
                                             input bit every_engine, input int lane, input bit every_lane,
                                             input bit auto_step);
    return {15'd0, auto_step, every_lane, 2'(lane), every_engine, 3'(engine), table_select, 8'(word)};
  endfunction

  // Load both tables into every engine of every lane with the auto commit. Count rows of
  // budgets 7 to 15 are never addressed.
  task automatic load_tables();
    int errors_before;

    errors_before = errors;
    reg_write(TBL_CTRL_ADDR, 32'h1, "open the window");
    for (int segment = 0; segment < 4; segment++) begin
      reg_write(TBL_ADDR_ADDR, table_addr(16 * segment, 1'b0, count_engine[segment], 1'b1, 0, 1'b1, 1'b1),
                $sformatf("TBL_ADDR of count segment %0d, engine field %0d", segment, count_engine[segment]));
      for (int word = 16 * segment; word < 16 * segment + 7; word++)
        for (int slice = 0; slice < 8; slice++)
          reg_write(TBL_DATA_ADDR + 8'(slice), count_words[word][32 * slice +: 32],
                    $sformatf("count word %0d slice %0d, engine field %0d", word, slice, count_engine[segment]));
      reg_expect(TBL_ADDR_ADDR, table_addr(16 * segment + 7, 1'b0, count_engine[segment], 1'b1, 0, 1'b1, 1'b1),
                 '1, $sformatf("TBL_ADDR stepped after count segment %0d", segment));
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      reg_write(TBL_ADDR_ADDR, table_addr(64 * quarter, 1'b1, subseq_engine[quarter], 1'b1, 0, 1'b1, 1'b1),
                $sformatf("TBL_ADDR of subsequence quarter %0d, engine field %0d", quarter, subseq_engine[quarter]));
      for (int word = 64 * quarter; word < 64 * quarter + 64; word++)
        for (int slice = 0; slice < 2; slice++)
          reg_write(TBL_DATA_ADDR + 8'(slice), subseq_words[word][32 * slice +: 32],
                    $sformatf("subsequence word %0d slice %0d, engine field %0d", word, slice,
                              subseq_engine[quarter]));
    end
    reg_expect(TBL_ADDR_ADDR, table_addr(0, 1'b1, subseq_engine[3], 1'b1, 0, 1'b1, 1'b1), '1,
               "TBL_ADDR wrapped after subsequence word 255");
    tables_loaded = 1'b1;
    note($sformatf("tables loaded with engine fields %0d, %0d, %0d, %0d (count) and %0d, %0d, %0d, %0d (subsequence), %0d errors",
                   count_engine[0], count_engine[1], count_engine[2], count_engine[3], subseq_engine[0],
                   subseq_engine[1], subseq_engine[2], subseq_engine[3], errors - errors_before));
  endtask

  // Fetch one word of one engine and compare the staging register
  task automatic fetch_expect(input int lane, input int engine, input bit table_select, input int word);
    logic [255:0] expected;
    logic [31:0]  data;
    string        text;

    text = $sformatf("fetch of %s word %0d, lane %0d engine %0d", table_select ? "subsequence" : "count", word,
                     lane, engine);
    expected = table_select ? {192'd0, subseq_words[word]} : count_words[word];
    reg_write(TBL_ADDR_ADDR, table_addr(word, table_select, engine, 1'b0, lane, 1'b0, 1'b0), text);
    reg_write(TBL_CMD_ADDR, 32'h2, text);
    for (int slice = 0; slice < 8; slice++) begin
      reg_read(TBL_DATA_ADDR + 8'(slice), data);
      if (data !== expected[32 * slice +: 32])
        fail($sformatf("%s: slice %0d reads 0x%08h, expected 0x%08h", text, slice, data,
                       expected[32 * slice +: 32]));
    end
  endtask

  // ------------------------------------------------------------------ traffic

  logic [579:0] west_beats [MAX_BEATS];
  logic [579:0] east_model [MAX_BEATS];
  logic [577:0] east_seen [MAX_BEATS];
  int           frames = 24;
  int           traffic_start = 0;

  function automatic int read_stream(input string name);
    string west_file;
    string east_file;
    int    length;

    west_file = {case_dir, "/", name, "_west.hex"};
    east_file = {case_dir, "/", name, "_east.hex"};
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      west_beats[beat] = 'x;
      east_model[beat] = 'x;
    end
    $readmemh(west_file, west_beats);
    $readmemh(east_file, east_model);
    length = 0;
    while (length < MAX_BEATS && !$isunknown(west_beats[length]) && !$isunknown(east_model[length]))
      length++;
    if (length == 0)
      fail($sformatf("cannot read matching beats from %s and %s", west_file, east_file));
    return length;
  endfunction

  // Present west beats 0 to cut - 1 from the next cycle on and record the east port; beat j and
  // east line j share a cycle
  task automatic run_traffic(input int cut, input int length);
    @(negedge clk_core);
    traffic_start = cycle;
    for (int beat = 0; beat < length; beat++) begin
      east_seen[beat] = {east_valid, east_frame, east_data};
      {west_valid, west_frame, west_data} = beat < cut ? west_beats[beat][577:0] : '0;
      @(negedge clk_core);
    end
    {west_valid, west_frame, west_data} = '0;
  endtask

  // The model's east line for eight engines, with the labels of engines ENGINES to 7 at
  // amplitude code 0 and their signs kept. Frames from cut on are not sent.
  function automatic logic [577:0] east_expected(input int beat, input int cut);
    logic [577:0] line;

    if (beat >= cut + SHAPED_LATENCY)
      return '0;
    line = east_model[beat][577:0];
    if (line[577] === 1'b1)
      for (int label = 0; label < LABELS; label++)
        if (label % 48 / 6 >= ENGINES)
          line[3 * label +: 2] = 2'b00;
    return line;
  endfunction

  int unfitted_nonzero [4][8];

  task automatic compare_traffic(input int cut, input int length);
    int frame_errors;
    int unfitted_labels;
    int unfitted_errors;
    int fitted_labels;
    int fitted_errors;
    int sign_errors;
    int valid_beats;

    frame_errors = 0;
    unfitted_labels = 0;
    unfitted_errors = 0;
    fitted_labels = 0;
    fitted_errors = 0;
    sign_errors = 0;
    valid_beats = 0;
    foreach (unfitted_nonzero[lane, engine])
      unfitted_nonzero[lane][engine] = 0;
    for (int beat = 0; beat < length; beat++) begin
      logic [577:0] want;
      logic [577:0] seen;
      int           frame;
      int           segment;

      want = east_expected(beat, cut);
      seen = east_seen[beat];
      valid_beats += seen[577] === 1'b1;
      if (seen[577:576] !== want[577:576] || (want[577] !== 1'b1 && seen !== want) || $isunknown(seen)) begin
        frame_errors++;
        if (frame_errors <= 4)
          fail($sformatf("cycle %0d: east_valid %b east_frame %b east_data %s, expected valid %b frame %b",
                         traffic_start + beat, seen[577], seen[576], $isunknown(seen[575:0]) ? "unknown" : "known", want[577],
                         want[576]));
        continue;
      end
      if (want[577] !== 1'b1)
        continue;
      frame = (beat - SHAPED_LATENCY) / FRAME_BEATS;
      segment = (beat - SHAPED_LATENCY) % FRAME_BEATS;
      for (int label = 0; label < LABELS; label++) begin
        logic [2:0] got;
        logic [2:0] expected;
        int         lane;
        int         engine;
        int         position;
        string      where;

        got = seen[3 * label +: 3];
        expected = want[3 * label +: 3];
        lane = label / 48;
        engine = label % 48 / 6;
        position = label % 6;
        where = $sformatf("frame %0d east beat %0d (cycle %0d), lane %0d engine %0d position %0d (label %0d)",
                          frame, segment, traffic_start + beat, lane, engine, position, label);
        if (got[2] !== expected[2]) begin
          sign_errors++;
          if (sign_errors <= 4)
            fail($sformatf("%s: sign %b, expected %b from the west bit", where, got[2], expected[2]));
        end
        if (engine >= ENGINES) begin
          unfitted_labels++;
          if (got[1:0] !== 2'b00) begin
            unfitted_errors++;
            unfitted_nonzero[lane][engine]++;
            if (unfitted_errors <= 8)
              fail($sformatf("%s: amplitude code %0d, expected 0 for an engine not fitted", where, got[1:0]));
          end
        end
        else begin
          fitted_labels++;
          if (got[1:0] !== expected[1:0]) begin
            fitted_errors++;
            if (fitted_errors <= 8)
              fail($sformatf("%s: amplitude code %0d, the model gives %0d", where, got[1:0], expected[1:0]));
          end
        end
      end
    end
    note($sformatf("%0d cycles compared, %0d east beats valid, %0d with wrong framing", length, valid_beats,
                   frame_errors));
    note($sformatf("engines 0 to %0d: %0d labels, %0d differ from the model", ENGINES - 1, fitted_labels,
                   fitted_errors));
    note($sformatf("engines %0d to 7: %0d labels, %0d with amplitude code not 0; %0d signs differ", ENGINES,
                   unfitted_labels, unfitted_errors, sign_errors));
    if (unfitted_errors != 0)
      for (int lane = 0; lane < 4; lane++) begin
        string line;

        line = "";
        for (int engine = ENGINES; engine < 8; engine++)
          line = {line, $sformatf(" engine %0d %0d", engine, unfitted_nonzero[lane][engine])};
        note($sformatf("lane %0d labels with amplitude code not 0:%s", lane, line));
      end
    if (valid_beats != cut)
      fail($sformatf("%0d east beats valid, expected %0d", valid_beats, cut));
  endtask

  // ------------------------------------------------------------------ BIST

  // Run a lane BIST of every lane from BIST_CTRL to its end and check each lane's macros
  task automatic lane_bist();
    logic [31:0] data;
    logic [7:0]  capture;
    logic [15:0] fitted;

    fitted = fitted_macros();
    reg_write(BIST_CTRL_ADDR, {28'd0, ALL_LANES}, "lane BIST start");
    reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h1, 200, "lane BIST end");
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(BIST_LANE_ADDR + 8'(lane), data);
      if (data !== {16'h0000, fitted})
        fail($sformatf("BIST_LANE%0d reads 0x%08h (done 0x%04h, fail 0x%04h) after the run, expected done 0x%04h for the macros of engines 0 to %0d and fail 0",
                       lane, data, data[15:0], data[31:16], fitted, ENGINES - 1));
    end
    tap_status(capture);
    if (capture[0] !== 1'b0 || capture[3] !== 1'b0 || capture[4] !== 1'b1)
      fail($sformatf("TAP MBIST captures 0x%02h after the run, expected busy 0, any fail 0, all done 1", capture));
    note($sformatf("lane BIST ended, TAP captures 0x%02h", capture));
  endtask

  // With the lanes off, a run that had ended in full reads 0 and is not marked as failed
  task automatic lanes_off_expect(input string text);
    logic [31:0] data;
    logic [7:0]  capture;

    for (int lane = 0; lane < 4; lane++) begin
      reg_read(BIST_LANE_ADDR + 8'(lane), data);
      if (data !== 32'h0)
        fail($sformatf("%s: BIST_LANE%0d reads 0x%08h with the lanes off, expected 0%s", text, lane, data,
                       data === '1 ? ": the run is marked as cut off although it had ended in full" : ""));
    end
    tap_status(capture);
    if (capture[0] !== 1'b0 || capture[3] !== 1'b0)
      fail($sformatf("%s: TAP MBIST captures 0x%02h, expected busy 0 and any fail 0", text, capture));
    note($sformatf("%s: BIST_LANE0 to 3 read, TAP captures 0x%02h", text, capture));
  endtask

  // ------------------------------------------------------------------ cases

  // Run every case, or only those named in +only=NAME,NAME
  string only = "";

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

  function automatic bit start_case(input string name, input string text);
    if (!selected(name))
      return 1'b0;
    case_name = name;
    case_errors = errors;
    note($sformatf("case %s: %s", name, text));
    return 1'b1;
  endfunction

  task automatic end_case();
    string result;
    string name;

    result = errors == case_errors ? "PASS" : $sformatf("FAIL (%0d errors)", errors - case_errors);
    name = case_name;
    while (name.len() < 10)
      name = {name, " "};
    results.push_back({name, " ", result});
    note($sformatf("case %s: %s", case_name, result));
  endtask

  logic lanes_on = 1'b0;

  task automatic lanes_ready(input string text);
    if (!lanes_on) begin
      power_up(text);
      lanes_on = 1'b1;
    end
  endtask

  initial begin
    int length;
    int cut;
    int fall;

    // Take the case folder, the cases to run (only=tables,labels,bist_off,bist_loss) and the frames
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("only=%s", only));
    void'($value$plusargs("frames=%d", frames));
    foreach (count_words[word])
      count_words[word] = 'x;
    foreach (subseq_words[word])
      subseq_words[word] = 'x;
    $readmemh({case_dir, "/count_table.hex"}, count_words);
    $readmemh({case_dir, "/subseq_table.hex"}, subseq_words);
    if ($isunknown(count_words[54]) || $isunknown(subseq_words[255]))
      fail($sformatf("cannot read the tables from %s", case_dir));
    length = read_stream("shaped_random");
    cut = FRAME_BEATS * frames;
    if (cut + SHAPED_LATENCY + FRAME_BEATS > length)
      fail($sformatf("%0d frames asked for, the stream has %0d beats", frames, length));
    if (ENGINES < 1 || ENGINES >= ess_pkg::MAX_ENGINES)
      fail($sformatf("the block has %0d engines a lane; this bench needs 1 to %0d", ENGINES,
                     ess_pkg::MAX_ENGINES - 1));
    note($sformatf("ess_top with ENGINES = %0d, %0d frames of shaped_random", ENGINES, frames));

    // Release the resets
    #20ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (12)
      @(negedge clk_core);
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID after reset");
    tap_reset();

    if (start_case("tables", "broadcast load of both tables with engine fields 0 and 4 to 7, refusals, fetches")) begin
      lanes_ready("power-up");
      load_tables();

      // Refuse engines 4 to 7 without TBL_ADDR[12]
      for (int engine = ENGINES; engine < 8; engine += 3) begin
        string text;

        text = $sformatf("engine %0d without TBL_ADDR[12]", engine);
        reg_write(TBL_ADDR_ADDR, table_addr(5, 1'b0, engine, 1'b0, 1, 1'b0, 1'b0), text);
        reg_refused(1'b1, TBL_DATA_ADDR, 32'h0, text);
        reg_refused(1'b0, TBL_DATA_ADDR + 8'd3, 32'h0, text);
        reg_refused(1'b1, TBL_CMD_ADDR, 32'h2, {text, ", fetch"});
        reg_refused(1'b1, TBL_CMD_ADDR, 32'h1, {text, ", commit"});
      end

      // Fetch words of fitted engines in single lanes
      fetch_expect(2, ENGINES - 1, 1'b0, 37);
      fetch_expect(1, 1, 1'b1, 200);
      fetch_expect(3, 0, 1'b1, 131);
      reg_write(TBL_CTRL_ADDR, 32'h0, "close the window");
      end_case();
    end

    if (start_case("labels", "shaped frames back to back with random indexes in all eight fields")) begin
      lanes_ready("power-up");
      if (!tables_loaded) begin
        load_tables();
        reg_write(TBL_CTRL_ADDR, 32'h0, "close the window");
      end
      reg_write(MODE_ADDR, 32'h1, "MODE.shaped = 1");
      reg_wait(MODE_ADDR, 32'h3, 32'h7, 100, "shaped mode in force");
      note($sformatf("sending %0d frames", frames));
      run_traffic(cut, cut + SHAPED_LATENCY + 2 * FRAME_BEATS);
      compare_traffic(cut, cut + SHAPED_LATENCY + 2 * FRAME_BEATS);
      reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after the traffic");
      reg_expect(DROPS_ADDR, 32'h0, 32'hFFFF, "DROPS after the traffic");
      reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR after the traffic");
      reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR after the traffic");
      reg_write(MODE_ADDR, 32'h0, "MODE.shaped = 0");
      reg_wait(MODE_ADDR, 32'h0, 32'h7, 100, "bypass in force");
      end_case();
    end

    if (start_case("bist_off", "a lane BIST run to its end, then POWER.on = 0")) begin
      lanes_ready("power-up");
      lane_bist();
      power_down("power-down");
      lanes_on = 1'b0;
      lanes_off_expect("after the power-down");
      end_case();
    end

    if (start_case("bist_loss", "a lane BIST run to its end, then pwr_vdds_good falls")) begin
      lanes_ready("power-up");
      lane_bist();
      supply_loss(fall);
      note($sformatf("pwr_vdds_good fell in cycle %0d", fall));
      lanes_on = 1'b0;
      reg_wait(POWER_ADDR, 32'h0, 32'h0000_01F1, 100, "state 0 after the loss");
      reg_expect(STATUS_ADDR, 32'h4, 32'h1F, "STATUS.supply_lost");
      lanes_off_expect("after the supply loss");
      reg_write(STATUS_ADDR, 32'h1F, "clear STATUS");
      end_case();
    end

    foreach (results[index])
      $display("engines: result %s", results[index]);
    if (errors == 0)
      $display("engines: PASS");
    else begin
      $display("engines: FAIL (%0d errors)", errors);
      $error("engines failed");
    end
    $finish;
  end

  initial begin
    int limit_us;

    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    $display("engines: FAIL time-out after %0d us in case %s", limit_us, case_name);
    $fatal(1, "engines timed out");
  end

endmodule
