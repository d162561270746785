// Power sequence on the netlists, four-state

// Drive every output of a lane to X, as an unpowered lane does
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

// Shift X through every chain of a lane, on its own clock and out of reset
`define LANE_WIPE(lane) \
  force dut.lane.core_clock = wipe_clock; \
  force dut.lane.core_reset_n = 1'b1; \
  force dut.lane.core_test_mode = 1'b1; \
  force dut.lane.core_scan_en = 1'b1; \
  force dut.lane.core_scan_in = 'x;

`define LANE_UNWIPE(lane) \
  release dut.lane.core_clock; \
  release dut.lane.core_reset_n; \
  release dut.lane.core_test_mode; \
  release dut.lane.core_scan_en; \
  release dut.lane.core_scan_in;

// Count the clock edges that a lane receives, and flag any while VDD_S is down
`define LANE_WATCH(index, lane) \
  always @(posedge dut.lane.clk_core) \
    if (checking) begin \
      lane_edges[index]++; \
      if (!vdds_up) \
        fail($sformatf("lane %0d clocked while VDD_S is down", index)); \
    end \
  always @(dut.lane.lane_rst_n) \
    if (checking && dut.lane.lane_rst_n !== 1'b0 && !vdds_up) \
      fail($sformatf("lane %0d reset is %b while VDD_S is down", index, dut.lane.lane_rst_n));

module power_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ID_ADDR        = 8'h00;
  localparam logic [7:0] MODE_ADDR      = 8'h01;
  localparam logic [7:0] POWER_ADDR     = 8'h02;
  localparam logic [7:0] STATUS_ADDR    = 8'h03;
  localparam logic [7:0] DROPS_ADDR     = 8'h04;
  localparam logic [7:0] BOUND_ADDR     = 8'h05;
  localparam logic [7:0] PARITY_ADDR    = 8'h06;
  localparam logic [7:0] BIST_CTRL_ADDR = 8'h08;
  localparam logic [7:0] BIST_SIGN_ADDR = 8'h09;
  localparam logic [7:0] BIST_LANE_ADDR = 8'h0C;
  localparam logic [7:0] TBL_CTRL_ADDR  = 8'h10;
  localparam logic [7:0] TBL_ADDR_ADDR  = 8'h11;
  localparam logic [7:0] TBL_DATA_ADDR  = 8'h18;

  localparam logic [31:0] CHIP_ID = 32'h4553_5301;
  localparam logic [31:0] POWER_RESET = 32'hFFB4_0000;
  localparam int MAX_BEATS        = 4096;
  localparam int SHAPED_LATENCY   = 30;
  localparam int BYPASS_LATENCY   = 5;
  localparam int FRAME_BEATS      = 5;
  localparam int ACCESS_TIMEOUT   = 400;
  localparam int SETTLE_CYCLES    = 64;
  localparam int CLOCK_CYCLES     = 16;
  localparam int RESET_CYCLES     = 16;
  localparam realtime CORE_PERIOD = 0.678ns;
  localparam realtime RAMP_UP     = 120ns;
  localparam realtime RAMP_DOWN   = 150ns;
  localparam int WIPE_CYCLES      = 1000;
  localparam realtime WIPE_PHASE  = 20ps;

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

  power_netlist_probes probe ();

  // clk_core at 678 ps, cfg_clk 5 ns (2 ns for table loads), tck 10 ns
  realtime cfg_half = 2.5ns;

  always #0.339 clk_core = !clk_core;
  always #(cfg_half) cfg_clk = !cfg_clk;
  always #5 tck = !tck;

  // The lane macro models of this run lose their words on this edge
  bit      vdds_lost = 1'b0;
  int      memories_lost = 0;
  bit      wipe_clock = 1'b0;
  int      chains_lost = 0;

  bit      vdds_up = 1'b0;
  bit      checking = 1'b0;
  int      errors = 0;
  int      core_cycle = 0;
  int      lane_edges [4] = '{0, 0, 0, 0};
  realtime en_rise_at = 0;
  realtime en_fall_at = 0;
  realtime good_rise_at = 0;
  realtime good_fall_at = 0;

  logic [579:0] west_beats [MAX_BEATS];
  logic [579:0] east_want [MAX_BEATS];
  logic [579:0] east_seen [MAX_BEATS];
  logic [255:0] count_words [64];
  logic [63:0]  subseq_words [256];
  string        case_dir = "tests/cases";

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("power-netlist: ERROR %s at %t (core cycle %0d)", text, $realtime, core_cycle);
  endfunction

  function automatic void note(string text);
    $display("power-netlist: %s (%t)", text, $realtime);
  endfunction

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Take every lane off its supply: outputs unknown at once, and the macros' words and every
  // flop and latch unknown. Shifting X through the chains reaches every flop of the lane,
  // which the scan runs show; the lane is isolated and unclocked meanwhile.
  task automatic lanes_down(input bit wipe);
    vdds_up = 1'b0;
    `LANE_OFF(u_lane0)
    `LANE_OFF(u_lane1)
    `LANE_OFF(u_lane2)
    `LANE_OFF(u_lane3)
    memories_lost = 0;
    vdds_lost = 1'b1;
    #1ps;
    vdds_lost = 1'b0;
    if (!wipe)
      return;

    `LANE_WIPE(u_lane0)
    `LANE_WIPE(u_lane1)
    `LANE_WIPE(u_lane2)
    `LANE_WIPE(u_lane3)
    repeat (WIPE_CYCLES) begin
      #(WIPE_PHASE);
      wipe_clock = 1'b1;
      #(WIPE_PHASE);
      wipe_clock = 1'b0;
    end
    chains_lost = 0;
    for (int chain = 0; chain < 8; chain++)
      chains_lost += (dut.u_lane0.core_scan_out[chain] === 1'bx) + (dut.u_lane1.core_scan_out[chain] === 1'bx) +
                     (dut.u_lane2.core_scan_out[chain] === 1'bx) + (dut.u_lane3.core_scan_out[chain] === 1'bx);
    `LANE_UNWIPE(u_lane0)
    `LANE_UNWIPE(u_lane1)
    `LANE_UNWIPE(u_lane2)
    `LANE_UNWIPE(u_lane3)
  endtask

  task automatic lanes_up();
    `LANE_ON(u_lane0)
    `LANE_ON(u_lane1)
    `LANE_ON(u_lane2)
    `LANE_ON(u_lane3)
    vdds_up = 1'b1;
  endtask

  // VDD_S regulator: the lanes lose their supply as pwr_vdds_en falls, and have it
  // again when pwr_vdds_good rises after the ramp
  realtime high_time = 0;
  realtime low_time = 0;

  always begin
    #1ns;
    if (pwr_vdds_en === 1'b1) begin
      low_time = 0;
      if (high_time < RAMP_UP)
        high_time += 1ns;
      else if (!pwr_vdds_good) begin
        pwr_vdds_good = 1'b1;
        good_rise_at = $realtime;
        lanes_up();
      end
    end
    else begin
      high_time = 0;
      if (low_time < RAMP_DOWN)
        low_time += 1ns;
      else if (pwr_vdds_good) begin
        pwr_vdds_good = 1'b0;
        good_fall_at = $realtime;
      end
    end
  end

  always @(posedge pwr_vdds_en)
    en_rise_at = $realtime;

  always @(negedge pwr_vdds_en)
    if (vdds_up) begin
      en_fall_at = $realtime;
      lanes_down(1'b1);
      note($sformatf("VDD_S down: %0d lane chains shifted full of X, %0d lane macros unknown",
                     chains_lost, memories_lost));
      if (chains_lost != 32 || memories_lost != 64)
        fail("the lanes did not lose every chain and macro");
    end

  `LANE_WATCH(0, u_lane0)
  `LANE_WATCH(1, u_lane1)
  `LANE_WATCH(2, u_lane2)
  `LANE_WATCH(3, u_lane3)

  // Outputs known and quiet while checking
  always @(negedge clk_core)
    if (checking) begin
      if ($isunknown({east_valid, east_frame, pwr_vdds_en}) || (east_valid && $isunknown(east_data)))
        fail($sformatf("unknown output: east_valid %b east_frame %b pwr_vdds_en %b east_data %s",
                       east_valid, east_frame, pwr_vdds_en, $isunknown(east_data) ? "X" : "known"));
      else if (!east_valid && (east_frame !== 1'b0 || east_data !== '0))
        fail("east_data or east_frame not 0 while east_valid is 0");
      if ({dut.u_lane3.lane_rst_n, dut.u_lane2.lane_rst_n, dut.u_lane1.lane_rst_n} !==
          {3{dut.u_lane0.lane_rst_n}})
        fail("lane resets differ");
    end

  always @(negedge cfg_clk)
    if (checking) begin
      if ($isunknown({reg_ack, reg_err, reg_rdata}))
        fail($sformatf("unknown register port output: reg_ack %b reg_err %b reg_rdata %h", reg_ack,
                       reg_err, reg_rdata));
      else if (!reg_ack && (reg_err || reg_rdata != '0))
        fail("reg_err or reg_rdata not 0 while reg_ack is low");
    end

  // Gate windows: steady bypass (every gate closed, the held inputs still), shaped mode
  // (every gate open) and a sign-buffer BIST in bypass (only the sign gate open)
  localparam int NO_WINDOW = 0;
  localparam int BYPASS    = 1;
  localparam int SHAPED    = 2;
  localparam int SIGN_BIST = 3;
  localparam int CLOCKS    = 16;

  string   kind_names [4] = '{"none", "steady bypass", "shaped mode", "sign-buffer BIST"};

  // Clock probes: the five gates' GCLK pins (sign, realign 0 to 3), a flop at the end of
  // each gate's tree, then the wclk and rclk pins of sign macros 0 to 2
  int      clock_edges [CLOCKS];

  for (genvar gate = 0; gate < 5; gate++) begin : g_gate_edges
    always @(posedge probe.gated_clock[gate]) clock_edges[gate]++;
    always @(posedge probe.leaf_clock[gate]) clock_edges[gate + 5]++;
  end

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro_edges
    always @(posedge probe.macro_wclk[macro]) clock_edges[macro + 10]++;
    always @(posedge probe.macro_rclk[macro]) clock_edges[macro + 13]++;
  end

  function automatic string clock_name(input int index);
    if (index < 5)
      return {probe.gate_names[index], " GCLK"};
    if (index < 10)
      return {probe.gate_names[index - 5], " leaf ", probe.leaf_names[index - 5]};
    return $sformatf("sign macro %0d %s", (index - 10) % 3, index < 13 ? "wclk" : "rclk");
  endfunction

  int           window = NO_WINDOW;
  string        window_text;
  int           window_cycles;
  int           edges_open [CLOCKS];
  int           clocks_unknown;
  int           wdata_changes;
  int           wdata_nonzero;
  int           ready_unknown;
  int           held_cycles;
  int           held_changes;
  int           held_nonzero;
  int           ready_cycles;
  int           ready_changes;
  logic [191:0] wdata_last;
  logic [1535:0] index_last;
  logic         ready_last;

  // totals by kind of window
  int      kind_windows [4];
  int      kind_cycles [4];
  int      kind_edges [4][CLOCKS];
  int      kind_wdata [4];
  int      kind_held_cycles [4];
  int      kind_held_changes [4];
  int      kind_ready_cycles [4];
  int      kind_ready_changes [4];
  int      gate_misses = 0;

  function automatic logic [1535:0] index_lines();
    return {dut.u_lane3.idx_data, dut.u_lane2.idx_data, dut.u_lane1.idx_data, dut.u_lane0.idx_data};
  endfunction

  function automatic void gate_fail(string text);
    gate_misses++;
    fail(text);
  endfunction

  always @(posedge clk_core)
    if (window != NO_WINDOW)
      window_cycles++;

  // Sample the held inputs in the middle of each cycle. The index lines are held at 0
  // only while the lanes are not ready, so changes with the lanes ready are counted apart.
  always @(negedge clk_core)
    if (window != NO_WINDOW) begin
      logic [1535:0] index;

      index = index_lines();
      if ($isunknown({probe.gated_clock, probe.leaf_clock, probe.macro_wclk, probe.macro_rclk}))
        clocks_unknown++;
      if (probe.macro_wdata !== wdata_last)
        wdata_changes++;
      if (probe.macro_wdata !== '0)
        wdata_nonzero++;
      if ($isunknown(probe.lanes_ready))
        ready_unknown++;
      else if (probe.lanes_ready == 1'b0) begin
        held_cycles++;
        if (index !== '0)
          held_nonzero++;
        if (ready_last === 1'b0 && index !== index_last)
          held_changes++;
      end
      else begin
        ready_cycles++;
        if (index !== index_last)
          ready_changes++;
      end
      wdata_last = probe.macro_wdata;
      index_last = index;
      ready_last = probe.lanes_ready;
    end

  task automatic open_window(input int kind, input string text);
    @(negedge clk_core);
    edges_open = clock_edges;
    window_text = text;
    window_cycles = 0;
    clocks_unknown = 0;
    wdata_changes = 0;
    wdata_nonzero = 0;
    ready_unknown = 0;
    held_cycles = 0;
    held_changes = 0;
    held_nonzero = 0;
    ready_cycles = 0;
    ready_changes = 0;
    wdata_last = probe.macro_wdata;
    index_last = index_lines();
    ready_last = probe.lanes_ready;
    window = kind;
  endtask

  // Close the window, check its counts and print them
  task automatic close_window();
    int    kind;
    int    edges [CLOCKS];
    string where;
    string counts;

    @(negedge clk_core);
    kind = window;
    window = NO_WINDOW;
    where = {kind_names[kind], ", ", window_text};
    foreach (edges[index])
      edges[index] = clock_edges[index] - edges_open[index];

    // check the clocks
    if (window_cycles == 0)
      gate_fail($sformatf("%s: the window had no clk_core cycle", where));
    if (clocks_unknown != 0)
      gate_fail($sformatf("%s: a gated clock unknown in %0d cycles", where, clocks_unknown));
    for (int index = 0; index < CLOCKS; index++)
      case (kind)
        BYPASS:
          if (edges[index] != 0)
            gate_fail($sformatf("%s: %0d rising edges in %s", clock_name(index), edges[index], where));
        SHAPED:
          if (edges[index] != window_cycles)
            gate_fail($sformatf("%s: %0d rising edges in %0d cycles of %s", clock_name(index), edges[index],
                                window_cycles, where));
        default:
          if (index % 5 == 0 || index >= 10 ? edges[index] == 0 : edges[index] != 0)
            gate_fail($sformatf("%s: %0d rising edges in %0d cycles of %s", clock_name(index), edges[index],
                                window_cycles, where));
      endcase

    // check the held inputs
    if (kind == BYPASS && (wdata_changes != 0 || wdata_nonzero != 0))
      gate_fail($sformatf("sign macro write data: %0d changes, not 0 in %0d cycles of %s", wdata_changes,
                          wdata_nonzero, where));
    if (kind == SHAPED && wdata_changes == 0)
      gate_fail($sformatf("sign macro write data: no change in %s", where));
    if (ready_unknown != 0)
      gate_fail($sformatf("lanes ready unknown in %0d cycles of %s", ready_unknown, where));
    if (held_changes != 0 || held_nonzero != 0)
      gate_fail($sformatf("idx_data: %0d changes, not 0 in %0d cycles with the lanes not ready in %s", held_changes,
                          held_nonzero, where));

    counts = "";
    foreach (edges[index])
      counts = {counts, $sformatf("%s%0d", index == 0 ? "" : index == 5 || index == 10 ? " | " : " ", edges[index])};
    note($sformatf("%s: %0d cycles, rising edges %s (GCLK | leaves | macro wclk, rclk)", where, window_cycles,
                   counts));
    note($sformatf("%s: write data %0d changes, idx_data %0d changes in %0d cycles with the lanes not ready and %0d in %0d ready",
                   where, wdata_changes, held_changes, held_cycles, ready_changes, ready_cycles));

    kind_windows[kind]++;
    kind_cycles[kind] += window_cycles;
    foreach (edges[index])
      kind_edges[kind][index] += edges[index];
    kind_wdata[kind] += wdata_changes;
    kind_held_cycles[kind] += held_cycles;
    kind_held_changes[kind] += held_changes;
    kind_ready_cycles[kind] += ready_cycles;
    kind_ready_changes[kind] += ready_changes;
  endtask

  // Totals of every probe, by kind of window
  task automatic report_gates();
    for (int kind = BYPASS; kind <= SIGN_BIST; kind++)
      if (kind_windows[kind] == 0)
        gate_fail($sformatf("no %s window", kind_names[kind]));
    note($sformatf("gate windows: %0d steady bypass (%0d cycles), %0d shaped (%0d cycles), %0d sign-buffer BIST (%0d cycles)",
                   kind_windows[BYPASS], kind_cycles[BYPASS], kind_windows[SHAPED], kind_cycles[SHAPED],
                   kind_windows[SIGN_BIST], kind_cycles[SIGN_BIST]));
    for (int index = 0; index < CLOCKS; index++)
      note($sformatf("probe %s: rising edges %0d in bypass, %0d shaped, %0d sign BIST", clock_name(index),
                     kind_edges[BYPASS][index], kind_edges[SHAPED][index], kind_edges[SIGN_BIST][index]));
    note($sformatf("probe sign macro write data: changes %0d in bypass, %0d shaped, %0d sign BIST", kind_wdata[BYPASS],
                   kind_wdata[SHAPED], kind_wdata[SIGN_BIST]));
    note($sformatf("probe idx_data: changes %0d in %0d bypass cycles with the lanes not ready, %0d in %0d with them ready",
                   kind_held_changes[BYPASS], kind_held_cycles[BYPASS], kind_ready_changes[BYPASS],
                   kind_ready_cycles[BYPASS]));
    note($sformatf("gate probes: %0d misses", gate_misses));
  endtask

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
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;

    access(1'b1, addr, data, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%02h refused", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic err;

    access(1'b0, addr, '0, data, err);
    if (err !== 1'b0)
      fail($sformatf("read of 0x%02h refused", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string text);
    logic [31:0] data;

    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", text, addr, data,
                     expected, mask));
  endtask

  // Poll a register until the masked field matches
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
      fail($sformatf("%s: 0x%02h reads 0x%08h after %0d polls, expected 0x%08h (mask 0x%08h)", text,
                     addr, data, polls, expected, mask));
  endtask

  // Poll POWER until the sequencer reaches the last state, in the order given
  task automatic power_walk(input int order [], input logic [31:0] expected, input string text);
    logic [31:0] data;
    int          state;
    int          position;
    int          polls;
    int          last_state;
    string       seen;

    position = 0;
    polls = 0;
    last_state = -1;
    seen = "";
    do begin
      reg_read(POWER_ADDR, data);
      polls++;
      state = data[7:4];
      if ($isunknown(data))
        fail($sformatf("%s: POWER reads 0x%08h", text, data));
      else begin
        while (position < order.size() && order[position] != state)
          position++;
        if (position == order.size()) begin
          fail($sformatf("%s: state %0d out of order after states%s", text, state, seen));
          return;
        end
        if (state != last_state)
          seen = {seen, $sformatf(" %0d", state)};
        last_state = state;
        if (data[8] !== (state == 5))
          fail($sformatf("%s: POWER.lanes_on %b in state %0d", text, data[8], state));
      end
    end while ((data & 32'h1F1) !== expected && polls < 600);
    if ((data & 32'h1F1) !== expected)
      fail($sformatf("%s: POWER reads 0x%08h after %0d polls, expected 0x%08h", text, data, polls,
                     expected));
    note($sformatf("%s: states%s in %0d polls", text, seen, polls));
  endtask

  // Lane reset and clock events of lane 0, for the order checks
  realtime reset_rise_at = 0;
  realtime reset_fall_at = 0;
  int      edges_at_reset_rise = 0;
  int      edges_at_reset_fall = 0;
  int      edges_at_en_fall = 0;

  always @(posedge dut.u_lane0.lane_rst_n) begin
    reset_rise_at = $realtime;
    edges_at_reset_rise = lane_edges[0];
  end

  always @(negedge dut.u_lane0.lane_rst_n) begin
    reset_fall_at = $realtime;
    edges_at_reset_fall = lane_edges[0];
  end

  always @(negedge pwr_vdds_en)
    edges_at_en_fall = lane_edges[0];

  // Power-up: the lane clocks start only after the supply has settled, and the lane
  // reset is released only after the lanes have been clocked in reset
  task automatic power_up(string text);
    int      edges_before;
    realtime write_at;

    edges_before = lane_edges[0];
    write_at = $realtime;
    reg_write(POWER_ADDR, 32'h1);
    power_walk('{1, 2, 3, 4, 5}, 32'h151, text);
    if (!vdds_up)
      fail($sformatf("%s: lanes on without VDD_S", text));
    if (en_rise_at < write_at || good_rise_at < en_rise_at + RAMP_UP)
      fail($sformatf("%s: pwr_vdds_en at %t, pwr_vdds_good at %t", text, en_rise_at, good_rise_at));
    if (reset_rise_at < good_rise_at + (SETTLE_CYCLES + CLOCK_CYCLES) * CORE_PERIOD)
      fail($sformatf("%s: lane reset released %.1f ns after pwr_vdds_good", text,
                     (reset_rise_at - good_rise_at) / 1ns));
    if (edges_at_reset_rise - edges_before < CLOCK_CYCLES)
      fail($sformatf("%s: %0d lane clock edges before the lane reset was released, expected %0d",
                     text, edges_at_reset_rise - edges_before, CLOCK_CYCLES));
    note($sformatf("%s: pwr_vdds_en at %t, pwr_vdds_good at %t, lane reset released at %t after %0d lane clock edges",
                   text, en_rise_at, good_rise_at, reset_rise_at, edges_at_reset_rise - edges_before));
  endtask

  // Power-down: isolate, reset on a running clock, stop the clocks, drop the supply
  task automatic power_down(string text);
    realtime write_at;

    write_at = $realtime;
    reg_write(POWER_ADDR, 32'h0);
    power_walk('{6, 7, 8, 9, 0}, 32'h000, text);
    if (reset_fall_at < write_at || en_fall_at < reset_fall_at)
      fail($sformatf("%s: lane reset at %t, pwr_vdds_en low at %t", text, reset_fall_at, en_fall_at));
    if (edges_at_en_fall - edges_at_reset_fall < RESET_CYCLES)
      fail($sformatf("%s: %0d lane clock edges after the lane reset, expected %0d", text,
                     edges_at_en_fall - edges_at_reset_fall, RESET_CYCLES));
    if (pwr_vdds_en !== 1'b0 || pwr_vdds_good !== 1'b0)
      fail($sformatf("%s: state 0 with pwr_vdds_en %b pwr_vdds_good %b", text, pwr_vdds_en,
                     pwr_vdds_good));
    note($sformatf("%s: lane reset at %t, %0d lane clock edges after it, pwr_vdds_en low at %t, pwr_vdds_good low at %t",
                   text, reset_fall_at, edges_at_en_fall - edges_at_reset_fall, en_fall_at, good_fall_at));
  endtask

  // Power-up asked for while pwr_vdds_good is still high from the last power-down
  task automatic power_up_early(string text);
    logic [31:0] data;
    int          polls;

    if (pwr_vdds_good !== 1'b1)
      fail($sformatf("%s: pwr_vdds_good fell too early for the test", text));
    reg_write(POWER_ADDR, 32'h1);
    polls = 0;
    while (pwr_vdds_good === 1'b1) begin
      reg_read(POWER_ADDR, data);
      polls++;
      if (pwr_vdds_good === 1'b1 && (data[7:4] != 9 || data[8] !== 1'b0 || pwr_vdds_en !== 1'b0))
        fail($sformatf("%s: POWER 0x%08h, pwr_vdds_en %b while the old pwr_vdds_good is high", text, data,
                       pwr_vdds_en));
    end
    power_walk('{9, 0, 1, 2, 3, 4, 5}, 32'h151, text);
    if (en_rise_at < good_fall_at)
      fail($sformatf("%s: pwr_vdds_en rose at %t, before the old pwr_vdds_good fell at %t", text, en_rise_at,
                     good_fall_at));
    note($sformatf("%s: %0d polls in state 9 until pwr_vdds_good fell at %t, pwr_vdds_en rose at %t",
                   text, polls, good_fall_at, en_rise_at));
  endtask

  task automatic set_mode(input bit shaped);
    reg_write(MODE_ADDR, {31'd0, shaped});
    reg_wait(MODE_ADDR, {29'd0, 1'b0, shaped, shaped}, 32'h7, 100, "mode in force");
  endtask

  function automatic logic [31:0] table_addr(input int word, input bit table_select, input bit auto_step);
    return {15'd0, auto_step, 1'b1, 2'd0, 1'b1, 3'd0, table_select, word[7:0]};
  endfunction

  // Load both tables into every engine of every lane through the broadcast window, on a
  // 2 ns cfg_clk to keep the run short. Count rows of budgets 7 to 15 are never addressed.
  task automatic load_tables(string text);
    int errors_before;

    errors_before = errors;
    cfg_half = 1ns;
    reg_write(TBL_CTRL_ADDR, 32'h1);
    for (int segment = 0; segment < 4; segment++) begin
      reg_write(TBL_ADDR_ADDR, table_addr(16 * segment, 1'b0, 1'b1));
      for (int word = 16 * segment; word < 16 * segment + 7; word++)
        for (int slice = 0; slice < 8; slice++)
          reg_write(TBL_DATA_ADDR + 8'(slice), count_words[word][32 * slice +: 32]);
    end
    note($sformatf("%s: count table written", text));
    reg_write(TBL_ADDR_ADDR, table_addr(0, 1'b1, 1'b1));
    for (int word = 0; word < 256; word++) begin
      for (int slice = 0; slice < 2; slice++)
        reg_write(TBL_DATA_ADDR + 8'(slice), subseq_words[word][32 * slice +: 32]);
      if (word % 64 == 63)
        note($sformatf("%s: %0d subsequence words written", text, word + 1));
    end
    reg_expect(TBL_ADDR_ADDR, table_addr(0, 1'b1, 1'b1), 32'h0001_FFFF, "TBL_ADDR after the last word");
    reg_write(TBL_CTRL_ADDR, 32'h0);
    cfg_half = 2.5ns;
    note($sformatf("%s: tables loaded, %0d errors", text, errors - errors_before));
  endtask

  // Read a case and keep its first beats: west beats from cut on are idle, and east
  // beats that would come from them are zero
  function automatic int read_case(string name, int cut, int latency);
    string west_file;
    string east_file;
    int    length;

    west_file = {case_dir, "/", name, "_west.hex"};
    east_file = {case_dir, "/", name, "_east.hex"};
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      west_beats[beat] = 'x;
      east_want[beat] = 'x;
    end
    $readmemh(west_file, west_beats);
    $readmemh(east_file, east_want);
    length = 0;
    while (length < MAX_BEATS && !$isunknown(west_beats[length]) && !$isunknown(east_want[length]))
      length++;
    if (length == 0 || !$isunknown(west_beats[length]) || !$isunknown(east_want[length])) begin
      fail($sformatf("cannot read matching beats from %s and %s", west_file, east_file));
      return 0;
    end
    if (cut > 0 && cut + latency + FRAME_BEATS <= length) begin
      for (int beat = cut; beat < MAX_BEATS; beat++)
        west_beats[beat] = '0;
      for (int beat = cut + latency; beat < MAX_BEATS; beat++)
        east_want[beat] = '0;
      length = cut + latency + FRAME_BEATS;
    end
    return length;
  endfunction

  // Present west beat j and record the east port in cycle j, then compare
  task automatic run_case(string name, int cut, int latency);
    int length;
    int mismatches;
    int valid_beats;

    length = read_case(name, cut, latency);
    if (length == 0)
      return;
    @(negedge clk_core);
    for (int beat = 0; beat < length; beat++) begin
      east_seen[beat] = {2'b00, east_valid, east_frame, east_data};
      {west_valid, west_frame, west_data} = west_beats[beat][577:0];
      @(negedge clk_core);
    end
    {west_valid, west_frame, west_data} = '0;
    mismatches = 0;
    valid_beats = 0;
    for (int beat = 0; beat < length; beat++) begin
      valid_beats += east_seen[beat][577] === 1'b1;
      if (east_seen[beat] !== east_want[beat]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s east beat %0d: valid %b frame %b data %h, expected valid %b frame %b data %h",
                         name, beat, east_seen[beat][577], east_seen[beat][576], east_seen[beat][575:0],
                         east_want[beat][577], east_want[beat][576], east_want[beat][575:0]));
      end
    end
    note($sformatf("%s: %0d east beats compared, %0d valid, %0d differ", name, length, valid_beats,
                   mismatches));
  endtask

  task automatic bist_all(string text);
    reg_write(BIST_CTRL_ADDR, 32'h0000_001F);
    reg_expect(BIST_CTRL_ADDR, 32'h3, 32'h7, {text, ": BIST_CTRL while BIST runs"});
    reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h7, 2000, {text, ": BIST end"});
    reg_expect(BIST_SIGN_ADDR, 32'h0000_0007, '1, {text, ": BIST_SIGN"});
    for (int lane = 0; lane < 4; lane++)
      reg_expect(BIST_LANE_ADDR + 8'(lane), 32'h0000_FFFF, '1, $sformatf("%s: BIST_LANE%0d", text, lane));
    note($sformatf("%s: BIST done on 67 macros, %0d errors so far", text, errors));
  endtask

  // Registers that must read known and clamped while the lanes are off
  task automatic check_off_registers(string text, logic [31:0] power);
    reg_expect(ID_ADDR, CHIP_ID, '1, {text, ": ID"});
    reg_expect(POWER_ADDR, power, '1, {text, ": POWER"});
    reg_expect(MODE_ADDR, 32'h0, '1, {text, ": MODE"});
    reg_expect(BOUND_ADDR, 32'h0, '1, {text, ": BOUND_ERR"});
    reg_expect(PARITY_ADDR, 32'h0, '1, {text, ": PARITY_ERR"});
    for (int lane = 0; lane < 4; lane++)
      reg_expect(BIST_LANE_ADDR + 8'(lane), 32'h0, '1, $sformatf("%s: BIST_LANE%0d", text, lane));
  endtask

  task automatic check_clean(string text);
    reg_expect(STATUS_ADDR, 32'h0, 32'h3, {text, ": STATUS"});
    reg_expect(DROPS_ADDR, 32'h0, 32'hFFFF, {text, ": DROPS"});
    reg_expect(BOUND_ADDR, 32'h0, '1, {text, ": BOUND_ERR"});
    reg_expect(PARITY_ADDR, 32'h0, '1, {text, ": PARITY_ERR"});
  endtask

  initial begin
    int frames;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cases=%s", case_dir));
    frames = 8;
    void'($value$plusargs("frames=%d", frames));
    foreach (count_words[word])
      count_words[word] = 'x;
    foreach (subseq_words[word])
      subseq_words[word] = 'x;
    $readmemh({case_dir, "/count_table.hex"}, count_words);
    $readmemh({case_dir, "/subseq_table.hex"}, subseq_words);
    if ($isunknown(count_words[6]) || $isunknown(subseq_words[255]))
      fail($sformatf("cannot read the tables from %s", case_dir));

    // The lanes start unpowered
    lanes_down(1'b0);
    if (memories_lost != 64)
      fail($sformatf("%0d lane macro models take the supply, expected 64", memories_lost));

    // Resets, then check every cycle
    #20ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (12)
      @(negedge clk_core);
    checking = 1'b1;
    note("resets released, checking outputs");
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID after reset");
    reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after reset");

    // Power up, load, shaped traffic
    open_window(BYPASS, "reset to the first shaped traffic");
    power_up("first power-up");
    load_tables("first load");
    close_window();
    set_mode(1'b1);
    open_window(SHAPED, "shaped_random");
    run_case("shaped_random", FRAME_BEATS * frames, SHAPED_LATENCY);
    check_clean("after the first traffic");
    close_window();

    // Back to bypass, traffic with the lanes on, and power down
    set_mode(1'b0);
    open_window(BYPASS, "lanes on and off, core reset");
    note("bypass traffic with the lanes on");
    run_case("bypass_random", 60, BYPASS_LATENCY);
    power_down("power-down");
    check_off_registers("lanes off", 32'h0);
    run_case("bypass_random", 60, BYPASS_LATENCY);

    // Core reset with the lanes off
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk_core);
    if (pwr_vdds_en !== 1'b0)
      fail("pwr_vdds_en high during a core reset");
    rst_n = 1'b1;
    repeat (12)
      @(negedge clk_core);
    note("core reset with the lanes off");
    check_off_registers("after the core reset", POWER_RESET);

    // Power up again, BIST, reload, traffic
    power_up("second power-up");
    close_window();
    open_window(SIGN_BIST, "BIST after the second power-up");
    bist_all("after the second power-up");
    close_window();
    open_window(BYPASS, "reload");
    load_tables("reload");
    close_window();
    set_mode(1'b1);
    open_window(SHAPED, "shaped_extreme");
    run_case("shaped_extreme", 0, SHAPED_LATENCY);
    check_clean("after the second traffic");
    close_window();

    // Core reset with the lanes on: the supply drops at once, and a power-up must wait
    // until the old pwr_vdds_good has fallen
    set_mode(1'b0);
    open_window(BYPASS, "core reset with the lanes on, early power-up");
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk_core);
    if (pwr_vdds_en !== 1'b0 || dut.u_lane0.lane_rst_n !== 1'b0)
      fail($sformatf("core reset with the lanes on: pwr_vdds_en %b, lane reset %b", pwr_vdds_en,
                     dut.u_lane0.lane_rst_n));
    rst_n = 1'b1;
    repeat (12)
      @(negedge clk_core);
    note("core reset with the lanes on");
    power_up_early("power-up after the core reset");
    close_window();
    report_gates();
    foreach (lane_edges[lane])
      if (lane_edges[lane] != lane_edges[0])
        fail($sformatf("lane %0d had %0d clock edges, lane 0 had %0d", lane, lane_edges[lane], lane_edges[0]));
    note($sformatf("%0d lane clock edges a lane, %0d core cycles", lane_edges[0], core_cycle));

    checking = 1'b0;
    if (errors == 0)
      $display("power-netlist: PASS");
    else begin
      $display("power-netlist: FAIL (%0d errors)", errors);
      $error("power-netlist failed");
    end
    $finish;
  end

  initial begin
    int limit_us;

    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    $display("power-netlist: FAIL time-out after %0d us", limit_us);
    $fatal(1, "power-netlist timed out");
  end

endmodule
