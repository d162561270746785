// Clock gates of the shaped path, four-state

// Drive every output of a lane to X, as a lane whose supply has left its range does
`define LANE_OFF(lane) \
  force lane.amp_data = 'x; \
  force lane.tbl_ack = 'x; \
  force lane.tbl_err = 'x; \
  force lane.tbl_rdata = 'x; \
  force lane.tbl_bound_err = 'x; \
  force lane.tbl_parity_err = 'x; \
  force lane.bist_busy = 'x; \
  force lane.bist_done = 'x; \
  force lane.bist_fail = 'x; \
  force lane.scan_out = 'x;

`define LANE_ON(lane) \
  release lane.amp_data; \
  release lane.tbl_ack; \
  release lane.tbl_err; \
  release lane.tbl_rdata; \
  release lane.tbl_bound_err; \
  release lane.tbl_parity_err; \
  release lane.bist_busy; \
  release lane.bist_done; \
  release lane.bist_fail; \
  release lane.scan_out;

// Shift X through every chain of a lane, on its own clock and out of reset
`define LANE_WIPE(lane) \
  force lane.core_clock = wipe_clock; \
  force lane.core_reset_n = 1'b1; \
  force lane.core_test_mode = 1'b1; \
  force lane.core_scan_en = 1'b1; \
  force lane.core_scan_in = 'x;

`define LANE_UNWIPE(lane) \
  release lane.core_clock; \
  release lane.core_reset_n; \
  release lane.core_test_mode; \
  release lane.core_scan_en; \
  release lane.core_scan_in;

// Input pins of a lane that a reset sets, and those that only a register access or a scan
// shift sets (the table lines and the chain inputs)
`define LANE_RESET_INPUTS(lane) \
  {lane.clk_core, lane.lane_rst_n, lane.test_mode, lane.scan_en, lane.idx_valid, lane.idx_data, \
   lane.idx_run, lane.tbl_req, lane.bist_start}

`define LANE_ACCESS_INPUTS(lane) \
  {lane.tbl_op, lane.tbl_slice, lane.tbl_table, lane.tbl_engine, lane.tbl_all, lane.tbl_addr, \
   lane.tbl_wdata, lane.scan_in}

`define LANES_RESET_UNKNOWN(top) \
  $isunknown({`LANE_RESET_INPUTS(top.u_lane0), `LANE_RESET_INPUTS(top.u_lane1), \
              `LANE_RESET_INPUTS(top.u_lane2), `LANE_RESET_INPUTS(top.u_lane3)})

`define LANES_ACCESS_UNKNOWN(top) \
  $isunknown({`LANE_ACCESS_INPUTS(top.u_lane0), `LANE_ACCESS_INPUTS(top.u_lane1), \
              `LANE_ACCESS_INPUTS(top.u_lane2), `LANE_ACCESS_INPUTS(top.u_lane3)})

`define NAME_PIN(lane, index, pin) \
  if ($isunknown(lane.pin)) \
    text = {text, $sformatf(" lane %0d %s %b", index, `"pin`", lane.pin)};

`define NAME_UNKNOWN(lane, index) \
  `NAME_PIN(lane, index, clk_core) \
  `NAME_PIN(lane, index, lane_rst_n) \
  `NAME_PIN(lane, index, test_mode) \
  `NAME_PIN(lane, index, scan_en) \
  `NAME_PIN(lane, index, idx_valid) \
  `NAME_PIN(lane, index, idx_run) \
  `NAME_PIN(lane, index, tbl_req) \
  `NAME_PIN(lane, index, tbl_op) \
  `NAME_PIN(lane, index, tbl_slice) \
  `NAME_PIN(lane, index, tbl_table) \
  `NAME_PIN(lane, index, tbl_engine) \
  `NAME_PIN(lane, index, tbl_all) \
  `NAME_PIN(lane, index, tbl_addr) \
  `NAME_PIN(lane, index, tbl_wdata) \
  `NAME_PIN(lane, index, bist_start) \
  `NAME_PIN(lane, index, scan_in) \
  if ($isunknown(lane.idx_data)) \
    text = {text, $sformatf(" lane %0d idx_data", index)};

module clock_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] MODE_ADDR      = 8'h01;
  localparam logic [7:0] POWER_ADDR     = 8'h02;
  localparam logic [7:0] STATUS_ADDR    = 8'h03;
  localparam logic [7:0] DROPS_ADDR     = 8'h04;
  localparam logic [7:0] BOUND_ADDR     = 8'h05;
  localparam logic [7:0] PARITY_ADDR    = 8'h06;
  localparam logic [7:0] BIST_CTRL_ADDR = 8'h08;
  localparam logic [7:0] BIST_SIGN_ADDR = 8'h09;
  localparam logic [7:0] TBL_CTRL_ADDR  = 8'h10;
  localparam logic [7:0] TBL_ADDR_ADDR  = 8'h11;
  localparam logic [7:0] TBL_DATA_ADDR  = 8'h18;
  localparam logic [3:0] TAP_MBIST      = 4'b1000;

  localparam int OFF       = 0;
  localparam int SETTLE    = 2;
  localparam int CLOCK     = 3;
  localparam int RELEASE   = 4;
  localparam int ON        = 5;
  localparam int DISCHARGE = 9;

  localparam int      MAX_BEATS      = 4096;
  localparam int      HISTORY        = 256;
  localparam int      SHAPED_LATENCY = 30;
  localparam int      BYPASS_LATENCY = 5;
  localparam int      FRAME_BEATS    = 5;
  localparam int      ACCESS_TIMEOUT = 400;
  localparam int      WIPE_CYCLES    = 1000;
  localparam int      SCAN_SHIFTS    = 2000;
  localparam int      LOSS_BEAT      = 1000;
  localparam realtime WIPE_PHASE     = 20ps;
  localparam realtime RAMP_UP        = 120ns;
  localparam realtime FALL_TIME      = 150ns;
  localparam realtime LEAD           = 20ns;
  localparam realtime LEAD_MIN       = 5ns;
  localparam realtime HALF_PERIOD    = 339ps;

  // RAMP and DISCHARGE limits of one unit each, far above the regulator model's times
  localparam logic [31:0] LIMITS = {8'd1, 8'd1, 16'd0};

  // gated clocks in the order of the edge masks: sign buffer, then realign 0 to 3
  localparam logic [4:0] ALL_GATES = 5'b11111;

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

  // outputs of the release 1.2 reference
  logic         reference_reg_ack;
  logic [31:0]  reference_reg_rdata;
  logic         reference_reg_err;
  logic         reference_pwr_vdds_en;
  logic [575:0] reference_east_data;
  logic         reference_east_valid;
  logic         reference_east_frame;
  logic         reference_tdo;
  logic [15:0]  reference_scan_out;

  ess_top dut (.*);

  r12_ess_top reference (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reference_reg_ack),
    .reg_rdata     (reference_reg_rdata),
    .reg_err       (reference_reg_err),
    .pwr_vdds_en   (reference_pwr_vdds_en),
    .pwr_vdds_good (pwr_vdds_good),
    .west_data     (west_data),
    .west_valid    (west_valid),
    .west_frame    (west_frame),
    .east_data     (reference_east_data),
    .east_valid    (reference_east_valid),
    .east_frame    (reference_east_frame),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (reference_tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  clock_gate_probes probe ();

  // clk_core at 678 ps, cfg_clk 5 ns (2 ns for table loads), tck 10 ns
  realtime cfg_half = 2.5ns;

  always #(HALF_PERIOD) clk_core = !clk_core;
  always #(cfg_half) cfg_clk = !cfg_clk;
  always #5 tck = !tck;

  // The lane macro models of this run lose their words on this edge
  bit      vdds_lost = 1'b0;
  int      memories_lost = 0;
  bit      wipe_clock = 1'b0;

  bit      vdds_up = 1'b0;
  bit      checking = 1'b0;
  int      errors = 0;
  string   case_name = "start";
  int      case_errors = 0;
  int      case_start = 0;
  string   results [$];
  int      cycle = 0;
  int      half = 0;

  // Probes that check every cycle, each with its own count of failures, so that a run shows
  // which of them caught a fault. A case prints its first 12 errors and the first 2 of each probe.
  string   probe_names [] = '{"clock_known", "clock_pulse", "clock_low", "edges", "bypass_still", "macro_pins",
                               "sign_held", "realign_held", "sign_reset", "write_data", "index_lines",
                               "lane_inputs", "status_registers", "east_port", "shaped_windows", "release_ports",
                               "register_port"};
  int      probe_failures [string];
  int      probe_shown [string];

  function automatic void fail(string text, string probe = "");
    errors++;
    if (probe != "") begin
      probe_failures[probe] = probe_failures.exists(probe) ? probe_failures[probe] + 1 : 1;
      probe_shown[probe] = probe_shown.exists(probe) ? probe_shown[probe] + 1 : 1;
    end
    if (errors - case_errors <= 12 || (probe != "" && probe_shown[probe] <= 2))
      $display("clock-gates: ERROR %s: %s at %t (cycle %0d)", case_name, text, $realtime, half);
  endfunction

  function automatic void note(string text);
    $display("clock-gates: %s (%t, cycle %0d)", text, $realtime, half);
  endfunction

  // ------------------------------------------------------------------ cycles

  // Cycle n runs from its opening edge to the edge that ends it, and the middle event marks
  // its falling edge, where the checks sample. The opening edge records the west beat that it
  // samples and the enables that the kit's gates latched for it.
  event    middle;

  logic [577:0] west_sampled [HISTORY];
  int           west_position [HISTORY];
  logic [4:0]   enable_expected [HISTORY];
  logic [4:0]   edge_seen [HISTORY];
  bit           reset_in [HISTORY];
  int           stream_position = -1;

  // The function of the enables, from their terms; the ICG latches the value that the enable
  // has at the rising edge
  function automatic logic [4:0] gate_enables();
    logic path;

    path = probe.mode_shaped | probe.mode_active | probe.draining | scan_en;
    return {{4{path}}, path | probe.sign_pending};
  endfunction

  // The sign gate's enable registered on the free clock, reset 0
  logic data_enable_model = 1'b0;

  always @(posedge clk_core) begin
    logic [4:0] enables;

    enables = gate_enables();
    west_sampled[cycle % HISTORY] = {west_valid, west_frame, west_data};
    west_position[cycle % HISTORY] = stream_position;
    enable_expected[cycle % HISTORY] = enables;
    data_enable_model <= rst_n === 1'b0 ? 1'b0 : enables[0];
    cycle++;
  end

  always @(negedge rst_n)
    data_enable_model <= 1'b0;

  // ------------------------------------------------------------------ gated clocks

  int  gate_edges [5] = '{0, 0, 0, 0, 0};
  int  macro_edges [6] = '{0, 0, 0, 0, 0, 0};
  int  edges_before [5] = '{0, 0, 0, 0, 0};
  int  macro_before [6] = '{0, 0, 0, 0, 0, 0};
  int  gate_unknown = 0;
  int  short_pulses = 0;

  // Count every rising edge, and flag an unknown gated clock and a high phase that does not
  // span the free clock's
  task automatic gated_edge(input int index, input logic value);
    if (!checking)
      return;
    if ($isunknown(value)) begin
      gate_unknown++;
      fail($sformatf("gated clock %0d is %b", index, value), "clock_known");
    end
    else if (value === 1'b1) begin
      gate_edges[index]++;
      if (clk_core !== 1'b1 && test_mode === 1'b0) begin
        short_pulses++;
        fail($sformatf("gated clock %0d rises with clk_core at %b", index, clk_core), "clock_pulse");
      end
    end
    else if (clk_core !== 1'b0 && test_mode === 1'b0) begin
      short_pulses++;
      fail($sformatf("gated clock %0d falls with clk_core at %b", index, clk_core), "clock_pulse");
    end
  endtask

  always @(probe.sign_clk) gated_edge(0, probe.sign_clk);
  always @(probe.realign_clk[0]) gated_edge(1, probe.realign_clk[0]);
  always @(probe.realign_clk[1]) gated_edge(2, probe.realign_clk[1]);
  always @(probe.realign_clk[2]) gated_edge(3, probe.realign_clk[2]);
  always @(probe.realign_clk[3]) gated_edge(4, probe.realign_clk[3]);

  always @(posedge probe.macro_wclk[0]) macro_edges[0]++;
  always @(posedge probe.macro_wclk[1]) macro_edges[1]++;
  always @(posedge probe.macro_wclk[2]) macro_edges[2]++;
  always @(posedge probe.macro_rclk[0]) macro_edges[3]++;
  always @(posedge probe.macro_rclk[1]) macro_edges[4]++;
  always @(posedge probe.macro_rclk[2]) macro_edges[5]++;

  // ------------------------------------------------------------------ checks every cycle

  bit            reset_since_middle = 1'b0;
  logic [26:0]   sign_before;
  logic [191:0]  rdata_before;
  logic [63:0]   words_before [3][64];
  logic [383:0]  realign_before [4];
  logic [191:0]  wdata_before;
  logic [383:0]  index_before;
  int            checked_cycles = 0;
  int            held_checks [5] = '{0, 0, 0, 0, 0};
  int            reset_checks = 0;
  int            wdata_changes = 0;
  int            wdata_zero_checks = 0;
  int            index_changes = 0;
  int            index_zero_checks = 0;
  int            lane_input_checks = 0;
  int            lane_unknown = 0;
  int            reference_lane_unknown = 0;
  int            east_checks = 0;
  int            enable_checks = 0;
  int            window_checks = 0;
  int            shaped_beats = 0;
  int            frame_start = -100;
  int            last_shaped = -1;
  int            first_shaped_frame = -1;
  int            open_at [5] = '{-1, -1, -1, -1, -1};
  int            close_at [5] = '{-1, -1, -1, -1, -1};
  int            state_cycles [16];
  int            state_index_nonzero [16];
  int            state_reference_index [16];

  always @(negedge rst_n)
    reset_since_middle = 1'b1;

  // The realignment of lane k as one vector
  function automatic logic [383:0] realign_value(input int lane);
    case (lane)
      0:       return probe.realign0;
      1:       return {96'd0, probe.realign1};
      2:       return {192'd0, probe.realign2};
      default: return {288'd0, probe.realign3};
    endcase
  endfunction

  // Edges at the end of the last cycle, against the enables latched for it
  task automatic check_edges(input int last);
    logic [4:0] seen;

    seen = '0;
    for (int gate = 0; gate < 5; gate++) begin
      int count;

      count = gate_edges[gate] - edges_before[gate];
      edges_before[gate] = gate_edges[gate];
      if (count > 1)
        fail($sformatf("gated clock %0d rose %0d times in one cycle", gate, count), "edges");
      seen[gate] = count != 0;
    end
    for (int pin = 0; pin < 6; pin++) begin
      if ((macro_edges[pin] - macro_before[pin] != 0) != seen[0])
        fail($sformatf("sign macro %0d %s edges %0d, sign clock %0d", pin % 3, pin < 3 ? "wclk" : "rclk",
                       macro_edges[pin] - macro_before[pin], seen[0]), "macro_pins");
      macro_before[pin] = macro_edges[pin];
    end
    edge_seen[last % HISTORY] = seen;
    reset_in[last % HISTORY] = reset_since_middle || rst_n !== 1'b1;
    enable_checks++;
    if ($isunknown(enable_expected[last % HISTORY]))
      fail($sformatf("gate enables unknown: %b", enable_expected[last % HISTORY]), "edges");
    else if (seen !== enable_expected[last % HISTORY])
      fail($sformatf("gated edges %b (sign, realign 0 to 3) at the end of cycle %0d, enables %b", seen, last,
                     enable_expected[last % HISTORY]), "edges");

    // note where each gate opens and closes
    for (int gate = 0; gate < 5; gate++) begin
      if (seen[gate] && !edge_seen[(last - 1) % HISTORY][gate])
        open_at[gate] = last;
      if (!seen[gate] && edge_seen[(last - 1) % HISTORY][gate])
        close_at[gate] = last;
    end
  endtask

  // A gated register keeps its value while its gate is closed, and a core reset still acts
  task automatic check_held();
    logic [4:0] seen;
    logic [63:0] word;

    seen = edge_seen[(half - 1) % HISTORY];
    if (rst_n === 1'b0) begin
      reset_checks++;
      if (probe.sign_registers !== probe.sign_reset_values)
        fail($sformatf("sign buffer registers %h during rst_n, reset values %h", probe.sign_registers,
                       probe.sign_reset_values), "sign_reset");
    end
    else if (!seen[0] && !reset_since_middle) begin
      held_checks[0]++;
      if (probe.sign_registers !== sign_before || probe.macro_rdata !== rdata_before)
        fail("sign buffer registers or macro outputs changed while the sign gate was closed", "sign_held");
      for (int macro = 0; macro < 3; macro++)
        for (int address = 0; address < 64; address++) begin
          word = probe.sign_word(macro, address);
          if (word !== words_before[macro][address])
            fail($sformatf("sign macro %0d word %0d changed while the sign gate was closed", macro, address),
                 "sign_held");
        end
    end
    for (int lane = 0; lane < 4; lane++)
      if (!seen[lane + 1]) begin
        held_checks[lane + 1]++;
        if (realign_value(lane) !== realign_before[lane])
          fail($sformatf("realignment %0d changed while its gate was closed", lane), "realign_held");
      end

    sign_before = probe.sign_registers;
    rdata_before = probe.macro_rdata;
    for (int macro = 0; macro < 3; macro++)
      for (int address = 0; address < 64; address++)
        words_before[macro][address] = probe.sign_word(macro, address);
    for (int lane = 0; lane < 4; lane++)
      realign_before[lane] = realign_value(lane);
  endtask

  // Write data of the macros 0 while the registered enable is 0, and index lines 0 while the
  // lanes are not ready; count their changes
  task automatic check_still();
    logic [383:0] want;

    if (probe.macro_wdata !== wdata_before)
      wdata_changes++;
    wdata_before = probe.macro_wdata;
    if (data_enable_model === 1'b0 && test_mode === 1'b0) begin
      wdata_zero_checks++;
      if (probe.macro_wdata !== '0)
        fail($sformatf("sign macro write data %s while the registered enable is 0",
                       $isunknown(probe.macro_wdata) ? "unknown" : "not 0"), "write_data");
    end

    want = probe.lanes_ready === 1'b1 ? probe.trunk_index : '0;
    if (probe.lanes_ready !== 1'b1)
      index_zero_checks++;
    if ($isunknown(probe.lanes_ready))
      fail("lanes_ready unknown", "index_lines");
    if (dut.u_lane0.idx_data !== want || dut.u_lane1.idx_data !== want || dut.u_lane2.idx_data !== want ||
        dut.u_lane3.idx_data !== want)
      fail($sformatf("idx_data at the lanes' pins differs from the index field AND lanes_ready (%b)",
                     probe.lanes_ready), "index_lines");
    if (dut.u_lane0.idx_data !== index_before)
      index_changes++;
    index_before = dut.u_lane0.idx_data;
  endtask

  // Name the unknown input pins of lane 0 to 3
  function automatic string unknown_inputs();
    string text;

    text = "";
    `NAME_UNKNOWN(dut.u_lane0, 0)
    `NAME_UNKNOWN(dut.u_lane1, 1)
    `NAME_UNKNOWN(dut.u_lane2, 2)
    `NAME_UNKNOWN(dut.u_lane3, 3)
    return text;
  endfunction

  // Every lane input known: those that a reset sets from the first checked cycle, the table
  // lines and chain inputs from the first acknowledged register access. Until then their
  // unknown cycles are counted for both releases.
  bit  access_seen = 1'b0;
  int  early_unknown = 0;
  int  reference_early_unknown = 0;
  int  last_early_unknown = -1;

  task automatic check_lane_inputs();
    int state;
    bit reset_unknown;
    bit access_unknown;

    lane_input_checks++;
    reset_unknown = `LANES_RESET_UNKNOWN(dut);
    access_unknown = `LANES_ACCESS_UNKNOWN(dut);
    if (reset_unknown || (access_unknown && access_seen)) begin
      lane_unknown++;
      fail($sformatf("lane inputs unknown: %s", unknown_inputs()), "lane_inputs");
    end
    else if (access_unknown) begin
      early_unknown++;
      last_early_unknown = half;
    end
    if (`LANES_RESET_UNKNOWN(reference) || `LANES_ACCESS_UNKNOWN(reference)) begin
      if (access_seen || `LANES_RESET_UNKNOWN(reference))
        reference_lane_unknown++;
      else
        reference_early_unknown++;
    end
    state = $isunknown(probe.power_state) ? 15 : int'(probe.power_state);
    state_cycles[state]++;
    if (dut.u_lane0.idx_data !== '0)
      state_index_nonzero[state]++;
    if (reference.u_lane0.idx_data !== '0)
      state_reference_index[state]++;
  endtask

  // Status registers known in every cycle and equal to release 1.2's
  int  status_checks = 0;
  int  status_differences = 0;

  task automatic check_status();
    status_checks++;
    if ($isunknown(probe.status_registers))
      fail($sformatf("status register fields unknown: %b", probe.status_registers), "status_registers");
    else if (probe.status_registers !== probe.reference_status_registers) begin
      status_differences++;
      fail($sformatf("status register fields differ from release 1.2: %h, release 1.2 %h",
                     probe.status_registers, probe.reference_status_registers), "status_registers");
    end
  endtask

  // East port known, and each shaped beat inside the open windows of every gate: from the cycle
  // that sampled its frame's west beat 0 to the edge at which it leaves
  task automatic check_east();
    logic [577:0] bypass_beat;
    bit           shaped;

    east_checks++;
    if ($isunknown({east_valid, east_frame, east_data, pwr_vdds_en}))
      fail($sformatf("unknown output: east_valid %b east_frame %b pwr_vdds_en %b east_data %s", east_valid,
                     east_frame, pwr_vdds_en, $isunknown(east_data) ? "X" : "known"), "east_port");
    else if (!east_valid && (east_frame !== 1'b0 || east_data !== '0))
      fail("east_data or east_frame not 0 while east_valid is 0", "east_port");

    // check the window of the beat of the last cycle
    if (last_shaped == half - 1) begin
      window_checks++;
      for (int past = frame_start < SHAPED_LATENCY ? 0 : frame_start - SHAPED_LATENCY; past <= half - 1; past++)
        if (edge_seen[past % HISTORY] !== ALL_GATES && !(past == half - 1 && reset_in[past % HISTORY]))
          fail($sformatf("shaped east beat in cycle %0d (frame from cycle %0d): gated edges %b at the end of cycle %0d",
                         half - 1, frame_start, edge_seen[past % HISTORY], past), "shaped_windows");
    end

    if (east_valid !== 1'b1 || half < BYPASS_LATENCY + 1)
      return;
    bypass_beat = west_sampled[(half - BYPASS_LATENCY) % HISTORY];
    shaped = !(bypass_beat[577] === 1'b1 && {east_valid, east_frame, east_data} === bypass_beat);
    if (!shaped)
      return;
    shaped_beats++;
    if (east_frame === 1'b1) begin
      frame_start = half;
      if (first_shaped_frame < 0)
        first_shaped_frame = half;
    end
    if (half - frame_start >= FRAME_BEATS)
      fail($sformatf("shaped east beat %0d cycles after its frame's beat 0", half - frame_start), "shaped_windows");
    last_shaped = half;
  endtask

  // Take the counts and values that the next cycle's checks compare with
  task automatic prime();
    edges_before = gate_edges;
    macro_before = macro_edges;
    sign_before = probe.sign_registers;
    rdata_before = probe.macro_rdata;
    for (int macro = 0; macro < 3; macro++)
      for (int address = 0; address < 64; address++)
        words_before[macro][address] = probe.sign_word(macro, address);
    for (int lane = 0; lane < 4; lane++)
      realign_before[lane] = realign_value(lane);
    wdata_before = probe.macro_wdata;
    index_before = dut.u_lane0.idx_data;
  endtask

  bit primed = 1'b0;

  always @(negedge clk_core) begin
    half = cycle;
    if (checking && !test_mode && !primed) begin
      prime();
      primed = 1'b1;
    end
    else if (checking && !test_mode) begin
      checked_cycles++;
      check_edges(half - 1);
      if (probe.sign_clk !== 1'b0 || probe.realign_clk !== 4'd0 || probe.macro_wclk !== 3'd0 ||
          probe.macro_rclk !== 3'd0)
        fail($sformatf("gated clocks not low in the low phase: sign %b realign %b macros %b %b", probe.sign_clk,
                       probe.realign_clk, probe.macro_wclk, probe.macro_rclk), "clock_low");
      check_held();
      check_still();
      check_lane_inputs();
      check_status();
      check_east();
    end
    else
      primed = 1'b0;
    reset_since_middle = 1'b0;
    ->middle;
  end

  // ------------------------------------------------------------------ against the reference

  int  compared [3] = '{0, 0, 0};
  int  differences = 0;
  int  reset_errors = 0;

  // From a core reset until its cut access has ended, the answer follows the interface
  // (reg_err 1, reg_rdata 0) where release 1.2 could still answer without an error
  bit  core_reset_cut = 1'b0;

  task automatic compare_ports(input int where);
    logic answer_differs;

    compared[where]++;
    answer_differs = {reg_ack, reg_err, reg_rdata} !== {reference_reg_ack, reference_reg_err, reference_reg_rdata};
    if (core_reset_cut && reg_ack === 1'b1 && reference_reg_ack === 1'b1) begin
      if (reg_err !== 1'b1 || reg_rdata !== '0)
        fail($sformatf("the access that rst_n cut ends with reg_err %b reg_rdata %h, not reg_err 1 and 0", reg_err,
                       reg_rdata), "reset_answer");
      else if (reference_reg_err !== 1'b1)
        reset_errors++;
      answer_differs = 1'b0;
    end
    if (answer_differs ||
        {east_valid, east_frame, east_data, pwr_vdds_en} !==
        {reference_east_valid, reference_east_frame, reference_east_data, reference_pwr_vdds_en} ||
        {tdo, scan_out} !== {reference_tdo, reference_scan_out}) begin
      differences++;
      fail($sformatf("ports differ from release 1.2 (%s): reg_ack %b/%b reg_err %b/%b reg_rdata %h/%h pwr_vdds_en %b/%b east_valid %b/%b east_frame %b/%b east_data %s tdo %b/%b scan_out %h/%h",
                     where == 0 ? "clk_core" : where == 1 ? "cfg_clk" : "tck", reg_ack, reference_reg_ack, reg_err,
                     reference_reg_err, reg_rdata, reference_reg_rdata, pwr_vdds_en, reference_pwr_vdds_en,
                     east_valid, reference_east_valid, east_frame, reference_east_frame,
                     east_data === reference_east_data ? "equal" : "differs", tdo, reference_tdo, scan_out,
                     reference_scan_out), "release_ports");
    end
  endtask

  // Sample 200 ps after each clk_core edge, an instant that no other clock or input shares
  always @(posedge clk_core) begin
    #0.2ns;
    if (checking && !test_mode)
      compare_ports(0);
  end

  always @(negedge cfg_clk)
    if (checking && !test_mode) begin
      compare_ports(1);
      if ($isunknown({reg_ack, reg_err, reg_rdata}))
        fail($sformatf("unknown register port output: reg_ack %b reg_err %b reg_rdata %h", reg_ack, reg_err,
                       reg_rdata), "register_port");
      else if (!reg_ack && (reg_err || reg_rdata != '0))
        fail("reg_err or reg_rdata not 0 while reg_ack is low", "register_port");
    end

  always @(posedge tck)
    if (checking && !test_mode)
      compare_ports(2);

  // ------------------------------------------------------------------ lanes and regulator

  task automatic lanes_down(input bit wipe);
    int chains_lost;

    vdds_up = 1'b0;
    `LANE_OFF(dut.u_lane0)
    `LANE_OFF(dut.u_lane1)
    `LANE_OFF(dut.u_lane2)
    `LANE_OFF(dut.u_lane3)
    `LANE_OFF(reference.u_lane0)
    `LANE_OFF(reference.u_lane1)
    `LANE_OFF(reference.u_lane2)
    `LANE_OFF(reference.u_lane3)
    memories_lost = 0;
    vdds_lost = 1'b1;
    #1ps;
    vdds_lost = 1'b0;
    if (memories_lost != 128)
      fail($sformatf("%0d lane macro models lost their words, expected 128", memories_lost));
    if (!wipe)
      return;

    `LANE_WIPE(dut.u_lane0)
    `LANE_WIPE(dut.u_lane1)
    `LANE_WIPE(dut.u_lane2)
    `LANE_WIPE(dut.u_lane3)
    `LANE_WIPE(reference.u_lane0)
    `LANE_WIPE(reference.u_lane1)
    `LANE_WIPE(reference.u_lane2)
    `LANE_WIPE(reference.u_lane3)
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
    `LANE_UNWIPE(dut.u_lane0)
    `LANE_UNWIPE(dut.u_lane1)
    `LANE_UNWIPE(dut.u_lane2)
    `LANE_UNWIPE(dut.u_lane3)
    `LANE_UNWIPE(reference.u_lane0)
    `LANE_UNWIPE(reference.u_lane1)
    `LANE_UNWIPE(reference.u_lane2)
    `LANE_UNWIPE(reference.u_lane3)
    if (chains_lost != 32)
      fail($sformatf("%0d lane chains lost, expected 32", chains_lost));
  endtask

  task automatic lanes_up();
    `LANE_ON(dut.u_lane0)
    `LANE_ON(dut.u_lane1)
    `LANE_ON(dut.u_lane2)
    `LANE_ON(dut.u_lane3)
    `LANE_ON(reference.u_lane0)
    `LANE_ON(reference.u_lane1)
    `LANE_ON(reference.u_lane2)
    `LANE_ON(reference.u_lane3)
    vdds_up = 1'b1;
  endtask

  // VDD_S regulator: the pin rises RAMP_UP after pwr_vdds_en and falls FALL_TIME after it
  // falls, and VDD_S leaves its range LEAD after the pin
  bit      regulator_on = 1'b0;
  bit      wait_enable_low = 1'b0;
  realtime high_time = 0;
  realtime low_time = 0;

  task automatic out_of_range(input realtime lead);
    fork
      begin
        #(lead);
        if (vdds_up)
          lanes_down(1'b1);
      end
    join_none
  endtask

  always begin
    #1ns;
    if (pwr_vdds_en === 1'b1 && !wait_enable_low) begin
      low_time = 0;
      if (!regulator_on) begin
        high_time += 1ns;
        if (high_time >= RAMP_UP) begin
          lanes_up();
          pwr_vdds_good = 1'b1;
          regulator_on = 1'b1;
        end
      end
    end
    else begin
      high_time = 0;
      if (pwr_vdds_en !== 1'b1)
        wait_enable_low = 1'b0;
      if (regulator_on) begin
        low_time += 1ns;
        if (low_time >= FALL_TIME) begin
          pwr_vdds_good = 1'b0;
          regulator_on = 1'b0;
          out_of_range(LEAD);
        end
      end
    end
  end

  // Lose VDD_S now: the pin falls, and VDD_S leaves its range after the lead
  task automatic supply_loss(input realtime lead);
    pwr_vdds_good = 1'b0;
    regulator_on = 1'b0;
    wait_enable_low = 1'b1;
    out_of_range(lead);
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
    else
      access_seen = 1'b1;
    rdata = reg_rdata;
    err = reg_err;
    if ($isunknown({rdata, err}))
      fail($sformatf("access to 0x%02h gave data %h err %b", addr, rdata, err));
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("acknowledge stuck for address 0x%02h", addr));
  endtask

  // An access that a reset may cut off: the request stays up until abort_access is set or
  // the acknowledge comes, and nothing is required of the answer
  bit abort_access = 1'b0;

  task automatic access_cut(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output bit acknowledged);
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
    end while (reg_ack !== 1'b1 && !abort_access && wait_cycles < ACCESS_TIMEOUT);
    acknowledged = reg_ack === 1'b1;
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < ACCESS_TIMEOUT);
    abort_access = 1'b0;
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
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", text, addr, data, expected, mask));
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
      fail($sformatf("%s: 0x%02h reads 0x%08h after %0d polls, expected 0x%08h (mask 0x%08h)", text, addr, data,
                     polls, expected, mask));
  endtask

  function automatic logic [31:0] power_value(input bit on, input int state);
    return LIMITS | {23'd0, state == ON, 4'(state), 3'd0, on};
  endfunction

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

  // MBIST update [3:0] mask, [4] sign buffer, [5] start; capture [0] busy, [1] owned by the
  // TAP, [2] bist_refused, [3] any fail, [4] all done
  task automatic tap_mbist(input logic [7:0] update, output logic [7:0] capture);
    logic [31:0] data;

    tap_shift(1'b1, 4, {28'd0, TAP_MBIST}, data);
    tap_shift(1'b0, 8, {24'd0, update}, data);
    capture = data[7:0];
  endtask

  task automatic tap_expect(input logic [4:0] expected, input string text);
    logic [7:0] capture;

    repeat (4)
      @(posedge tck);
    tap_mbist(8'h00, capture);
    if (capture[4:0] !== expected)
      fail($sformatf("%s: TAP MBIST captures %b, expected %b", text, capture[4:0], expected));
  endtask

  // ------------------------------------------------------------------ tables and traffic

  logic [579:0] shaped_beats_in [MAX_BEATS];
  logic [579:0] bypass_beats_in [MAX_BEATS];
  logic [255:0] count_words [64];
  logic [63:0]  subseq_words [256];
  string        case_dir = "tests/cases";
  int           shaped_length = 0;
  int           bypass_length = 0;

  function automatic logic [31:0] table_addr(input int word, input bit table_select, input bit auto_step);
    return {15'd0, auto_step, 1'b1, 2'd0, 1'b1, 3'd0, table_select, word[7:0]};
  endfunction

  // Load both tables into every engine of every lane through the broadcast window, on a
  // 2 ns cfg_clk. Count rows of budgets 7 to 15 are never addressed.
  task automatic load_tables(string text);
    int errors_before;
    int start;

    errors_before = errors;
    start = half;
    cfg_half = 1ns;
    reg_write(TBL_CTRL_ADDR, 32'h1);
    for (int segment = 0; segment < 4; segment++) begin
      reg_write(TBL_ADDR_ADDR, table_addr(16 * segment, 1'b0, 1'b1));
      for (int word = 16 * segment; word < 16 * segment + 7; word++)
        for (int slice = 0; slice < 8; slice++)
          reg_write(TBL_DATA_ADDR + 8'(slice), count_words[word][32 * slice +: 32]);
    end
    reg_write(TBL_ADDR_ADDR, table_addr(0, 1'b1, 1'b1));
    for (int word = 0; word < 256; word++)
      for (int slice = 0; slice < 2; slice++)
        reg_write(TBL_DATA_ADDR + 8'(slice), subseq_words[word][32 * slice +: 32]);
    reg_write(TBL_CTRL_ADDR, 32'h0);
    cfg_half = 2.5ns;
    note($sformatf("%s: tables loaded in %0d cycles, %0d errors", text, half - start, errors - errors_before));
  endtask

  function automatic int read_west(input string name, output logic [579:0] beats [MAX_BEATS]);
    string file;
    int    length;

    file = {case_dir, "/", name, "_west.hex"};
    for (int beat = 0; beat < MAX_BEATS; beat++)
      beats[beat] = 'x;
    $readmemh(file, beats);
    length = 0;
    while (length < MAX_BEATS && !$isunknown(beats[length]))
      length++;
    if (length == 0)
      fail($sformatf("cannot read west beats from %s", file));
    return length;
  endfunction

  // West stream, driven at each falling edge: idle, the bypass case in a loop, or the shaped
  // case's back-to-back frames in a loop. A stop waits for a frame boundary.
  localparam int IDLE   = 0;
  localparam int BYPASS = 1;
  localparam int SHAPED = 2;

  int  stream_kind = IDLE;
  int  stream_index = 0;
  int  stream_frames = 0;
  bit  stream_stop = 1'b0;

  always @(negedge clk_core) begin
    if (stream_stop && (stream_kind != SHAPED || stream_index % FRAME_BEATS == 0)) begin
      stream_kind = IDLE;
      stream_stop = 1'b0;
    end
    case (stream_kind)
      BYPASS: begin
        {west_valid, west_frame, west_data} = bypass_beats_in[stream_index % bypass_length][577:0];
        stream_position = -1;
        stream_index++;
      end
      SHAPED: begin
        {west_valid, west_frame, west_data} = shaped_beats_in[stream_index % stream_frames][577:0];
        stream_position = stream_index % FRAME_BEATS;
        stream_index++;
      end
      default: begin
        {west_valid, west_frame, west_data} = '0;
        stream_position = -1;
      end
    endcase
  end

  task automatic stop_stream();
    if (stream_kind == IDLE)
      return;
    stream_stop = 1'b1;
    while (stream_kind != IDLE)
      @(middle);
  endtask

  // Start on a cycle that is a multiple of 5, so that a shaped stream keeps one grid
  task automatic start_stream(input int kind);
    if (stream_kind == kind)
      return;
    stop_stream();
    do
      @(middle);
    while (half % FRAME_BEATS != FRAME_BEATS - 1);
    stream_index = 0;
    stream_kind = kind;
  endtask


  // ------------------------------------------------------------------ sequences

  task automatic at_cycle(input int target);
    while (half < target)
      @(middle);
  endtask

  task automatic cycles(input int count);
    at_cycle(half + count);
  endtask

  // Wait for the power sequencer's state, up to limit cycles
  task automatic wait_state(input int state, input int limit, input string text);
    int start;

    start = half;
    while (probe.power_state !== 4'(state) && half - start < limit)
      @(middle);
    if (probe.power_state !== 4'(state))
      fail($sformatf("%s: state %0d not reached in %0d cycles, state %b", text, state, limit, probe.power_state));
  endtask

  task automatic power_up(input string text);
    reg_write(POWER_ADDR, power_value(1'b1, OFF));
    wait_state(ON, 3000, text);
    reg_expect(POWER_ADDR, power_value(1'b1, ON), '1, {text, ": POWER in ON"});
  endtask

  task automatic clear_status();
    reg_write(STATUS_ADDR, 32'h1F);
    reg_write(BOUND_ADDR, '1);
    reg_write(PARITY_ADDR, '1);
    reg_write(DROPS_ADDR, '0);
  endtask

  // After rst_n: wait for OFF, then power up and load the tables
  task automatic recover(input string text);
    wait_state(OFF, 3000, text);
    reg_write(STATUS_ADDR, 32'h1F);
    power_up(text);
    load_tables(text);
  endtask

  task automatic set_mode(input bit shaped);
    reg_write(MODE_ADDR, {31'd0, shaped});
    reg_wait(MODE_ADDR, {29'd0, 1'b0, shaped, shaped}, 32'h7, 100, "mode in force");
  endtask

  // Wait until a probe condition holds, up to limit cycles; gives the cycle or -1
  `define WAIT_FOR(condition, limit, found) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition) && waited < (limit)) begin \
        @(middle); \
        waited++; \
      end \
      found = (condition) ? half : -1; \
    end

  // ------------------------------------------------------------------ counters of a window

  int window_edges [5];
  int window_macro [6];
  int window_wdata;
  int window_index;
  int window_cycle;

  task automatic window_open();
    window_cycle = half;
    window_edges = gate_edges;
    window_macro = macro_edges;
    window_wdata = wdata_changes;
    window_index = index_changes;
  endtask

  // Edges of each gated clock and macro pin, and changes of the still inputs, since window_open
  function automatic string window_text(output int gated, output int macro, output int wdata, output int index);
    gated = 0;
    macro = 0;
    for (int gate = 0; gate < 5; gate++)
      gated += gate_edges[gate] - window_edges[gate];
    for (int pin = 0; pin < 6; pin++)
      macro += macro_edges[pin] - window_macro[pin];
    wdata = wdata_changes - window_wdata;
    index = index_changes - window_index;
    return $sformatf("%0d cycles: edges sign %0d, realign %0d %0d %0d %0d, macro clock pins %0d; changes of macro write data %0d, of idx_data %0d",
                     half - window_cycle, gate_edges[0] - window_edges[0], gate_edges[1] - window_edges[1],
                     gate_edges[2] - window_edges[2], gate_edges[3] - window_edges[3],
                     gate_edges[4] - window_edges[4], macro, wdata, index);
  endfunction

  // ------------------------------------------------------------------ cases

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

  function automatic void begin_case(input string name, input string text);
    probe_shown.delete();
    case_name = name;
    case_errors = errors;
    case_start = half;
    note($sformatf("case %s: %s", name, text));
  endfunction

  function automatic bit start_case(input string name, input string text);
    if (!selected(name))
      return 1'b0;
    begin_case(name, text);
    return 1'b1;
  endfunction

  function automatic string pad(input string text, input int width);
    string padded;

    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  int case_total = 0;

  task automatic end_case();
    string result;

    result = errors == case_errors ? "PASS" : $sformatf("FAIL (%0d errors)", errors - case_errors);
    results.push_back($sformatf("%s %s, %0d cycles", pad(case_name, 24), result, half - case_start));
    note($sformatf("case %s: %s", case_name, result));
    case_total += errors - case_errors;
    case_name = "between cases";
    case_errors = errors;
    probe_shown.delete();
  endtask

  // Steady bypass: no gated edge, macro pins and index lines still
  task automatic steady_bypass(input int beats, input bit lanes_on);
    int gated;
    int macro;
    int wdata;
    int index;

    start_stream(BYPASS);
    cycles(50);
    window_open();
    cycles(beats);
    note(window_text(gated, macro, wdata, index));
    if (gated != 0 || macro != 0)
      fail($sformatf("%0d gated clock edges and %0d macro clock edges in steady bypass", gated, macro),
           "bypass_still");
    if (wdata != 0 || probe.macro_wdata !== '0)
      fail($sformatf("macro write data changed %0d times in steady bypass", wdata), "bypass_still");
    if (!lanes_on && (index != 0 || dut.u_lane0.idx_data !== '0))
      fail($sformatf("idx_data changed %0d times with the lanes not ready", index), "bypass_still");
    if (lanes_on)
      note($sformatf("idx_data follows the bypass words with the lanes ready: %0d changes in %0d cycles", index,
                     half - window_cycle));
    stop_stream();
  endtask

  // Sign-buffer BIST, started from the register port or the TAP: the sign clock runs while
  // the arbiter's pending bit is set, and the run ends with every macro done and passing
  task automatic sign_bist(input bit from_tap);
    logic [7:0] capture;
    int         rise;
    int         fall;
    int         busy_rise;
    int         busy_fall;
    int         gated;
    int         macro;
    int         wdata;
    int         index;

    start_stream(BYPASS);
    cycles(50);
    window_open();
    fork
      if (from_tap)
        tap_mbist(8'h30, capture);
      else
        reg_write(BIST_CTRL_ADDR, 32'h10);
      begin
        `WAIT_FOR(probe.sign_pending === 1'b1, 3000, rise)
        `WAIT_FOR(probe.bist_busy === 1'b1, 10, busy_rise)
        `WAIT_FOR(probe.sign_pending === 1'b0, 5000, fall)
        `WAIT_FOR(probe.bist_busy === 1'b0, 100, busy_fall)
      end
    join
    cycles(20);
    note(window_text(gated, macro, wdata, index));
    if (rise < 0 || fall < 0 || busy_fall < 0)
      fail($sformatf("pending from cycle %0d to %0d, busy from %0d to %0d", rise, fall, busy_rise, busy_fall));
    else begin
      note($sformatf("pending from cycle %0d to %0d, busy from %0d to %0d, sign gate open from the end of cycle %0d to the end of cycle %0d",
                     rise, fall, busy_rise, busy_fall, open_at[0], close_at[0] - 1));
      if (gate_edges[0] - window_edges[0] != fall - rise)
        fail($sformatf("sign clock rose %0d times while pending was set for %0d cycles",
                       gate_edges[0] - window_edges[0], fall - rise));
    end
    if (gated != gate_edges[0] - window_edges[0])
      fail("a realign clock ran during the sign-buffer BIST");
    reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h1, 50, "BIST_CTRL.busy falls");
    reg_expect(BIST_SIGN_ADDR, 32'h7, '1, "BIST_SIGN after the run");
    if (from_tap)
      tap_expect(5'b10000, "TAP after the run");
    stop_stream();
  endtask

  // A reset pulse of one of the three pins
  task automatic reset_pulse(input int which, input realtime width);
    case (which)
      0: rst_n = 1'b0;
      1: cfg_rst_n = 1'b0;
      default: trst_n = 1'b0;
    endcase
    #(width);
    case (which)
      0: rst_n = 1'b1;
      1: cfg_rst_n = 1'b1;
      default: trst_n = 1'b1;
    endcase
  endtask

  function automatic string reset_name(input int which);
    return which == 0 ? "rst_n" : which == 1 ? "cfg_rst_n" : "trst_n";
  endfunction

  // Wait, 100 ps into each cycle, until an enable has risen at its opening edge; gives the cycle
  task automatic wait_opening(input int gate, input int limit, output int found);
    int         waited;
    logic [4:0] previous;
    logic [4:0] now;

    found = -1;
    waited = 0;
    previous = gate_enables();
    while (waited < limit) begin
      @(posedge clk_core);
      #0.1ns;
      waited++;
      now = gate_enables();
      if (now[gate] === 1'b1 && previous[gate] !== 1'b1) begin
        found = cycle;
        return;
      end
      previous = now;
    end
  endtask

  // A reset in the cycle in which the sign gate opens for a BIST start
  task automatic reset_at_bist_opening(input int which);
    logic [7:0] capture;
    bit         acknowledged;
    int         opening;
    int         fall;

    start_stream(BYPASS);
    cycles(20);
    if (which == 2)
      tap_reset();
    fork
      if (which == 2)
        tap_mbist(8'h30, capture);
      else
        access_cut(1'b1, BIST_CTRL_ADDR, 32'h10, acknowledged);
      begin
        wait_opening(0, 3000, opening);
        reset_pulse(which, 20ns);
        abort_access = 1'b1;
        if (opening < 0)
          fail("the sign gate did not open");
        else if (which == 0 && edge_seen[opening % HISTORY] !== 5'b0)
          fail($sformatf("edges %b at the end of cycle %0d, in which rst_n was asserted", edge_seen[opening % HISTORY],
                         opening));
        else if (which != 0 && edge_seen[opening % HISTORY] !== 5'b00001)
          fail($sformatf("edges %b at the end of cycle %0d, in which the sign gate opened", edge_seen[opening % HISTORY],
                         opening));
      end
    join
    if (which == 0) begin
      cycles(5);
      if (probe.sign_pending !== 1'b0 || gate_edges[0] != edges_before[0])
        fail("the sign gate opened after rst_n");
      reg_expect(BIST_SIGN_ADDR, 32'h0, '1, "BIST_SIGN after rst_n");
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1, "BIST_CTRL after rst_n");
    end
    else begin
      `WAIT_FOR(probe.sign_pending === 1'b0, 5000, fall)
      cycles(2);
      if (fall < 0)
        fail("pending still set 5000 cycles after the start");
      note($sformatf("%s in cycle %0d, in which the sign gate opened; pending until cycle %0d, gate closed at the end of cycle %0d",
                     reset_name(which), opening, fall, close_at[0]));
      reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h1, 50, "BIST_CTRL.busy falls");
      reg_expect(BIST_SIGN_ADDR, 32'h7, '1, "BIST_SIGN after the run");
      if (which == 2) begin
        tap_reset();
        tap_expect(5'b10000, "TAP after the run");
      end
    end
    stop_stream();
  endtask

  // Switch to bypass in mid-traffic and report the drain: the last shaped east beat and
  // where each gate closed. With a reset, the reset is asserted 10 cycles into the drain.
  task automatic drain(input int reset_which, input int shaped_cycles);
    int changed;
    int drained;
    int asserted;
    bit acknowledged;

    start_stream(SHAPED);
    cycles(shaped_cycles);
    asserted = -1;
    fork
      if (reset_which < 0)
        reg_write(MODE_ADDR, 32'h0);
      else
        access_cut(1'b1, MODE_ADDR, 32'h0, acknowledged);
      begin
        `WAIT_FOR(probe.draining === 1'b1, 400, changed)
        if (reset_which >= 0) begin
          cycles(10);
          asserted = half;
          if (probe.draining !== 1'b1)
            fail($sformatf("%s in cycle %0d is not in the drain", reset_name(reset_which), asserted));
          core_reset_cut = reset_which == 0;
          reset_pulse(reset_which, 20ns);
          abort_access = 1'b1;
        end
      end
    join
    abort_access = 1'b0;
    core_reset_cut = 1'b0;
    `WAIT_FOR(probe.draining === 1'b0 && probe.mode_active === 1'b0, 100, drained)
    cycles(40);
    if (changed < 0 || drained < 0)
      fail($sformatf("draining from cycle %0d to %0d", changed, drained));
    note($sformatf("draining from cycle %0d to %0d%s, last shaped east beat in cycle %0d, gates closed at the end of cycles %0d %0d %0d %0d %0d",
                   changed, drained, reset_which >= 0 ? $sformatf(", %s in cycle %0d", reset_name(reset_which), asserted) : "",
                   last_shaped, close_at[0], close_at[1], close_at[2], close_at[3], close_at[4]));
    for (int gate = 0; gate < 5; gate++)
      if (close_at[gate] <= last_shaped && reset_which != 0)
        fail($sformatf("gate %0d closed at the end of cycle %0d, the last shaped beat left in cycle %0d", gate,
                       close_at[gate], last_shaped));
    stop_stream();
  endtask

  // A reset in the cycle in which the five gates open for MODE.shaped = 1
  task automatic reset_at_mode_opening(input int which);
    bit acknowledged;
    int opening;

    start_stream(SHAPED);
    cycles(20);
    fork
      access_cut(1'b1, MODE_ADDR, 32'h1, acknowledged);
      begin
        wait_opening(1, 3000, opening);
        reset_pulse(which, 20ns);
        abort_access = 1'b1;
      end
    join
    cycles(10);
    if (opening < 0)
      fail("the gates did not open");
    else if (which == 0) begin
      if (edge_seen[opening % HISTORY] !== 5'b0)
        fail($sformatf("edges %b at the end of cycle %0d, in which rst_n was asserted", edge_seen[opening % HISTORY],
                       opening));
      note($sformatf("rst_n in cycle %0d, in which the gates were to open: edges %b", opening,
                     edge_seen[opening % HISTORY]));
    end
    else begin
      cycles(100);
      if (edge_seen[opening % HISTORY] !== ALL_GATES)
        fail($sformatf("%s in cycle %0d: edges %b at its end", reset_name(which), opening, edge_seen[opening % HISTORY]));
      note($sformatf("%s in cycle %0d, in which the gates opened; the access was %0s", reset_name(which), opening,
                     acknowledged ? "acknowledged" : "not acknowledged"));
      reg_expect(MODE_ADDR, 32'h3, 32'h3, "MODE after the reset");
      drain(-1, 60);
    end
    stop_stream();
  endtask

  function automatic bit all_set(input bit reached [5]);
    foreach (reached[position])
      if (!reached[position])
        return 1'b0;
    return 1'b1;
  endfunction

  // Mode changes with the request landing at each beat of a frame, both ways, under
  // back-to-back frames. The landing beat is that of the west beat sampled in the first
  // cycle in which MODE.shaped holds the new value.
  task automatic mode_changes();
    bit to_shaped [5];
    bit to_bypass [5];
    int attempts;
    int landed;
    int position;
    int opened;
    int first_frame;
    int drained;
    string line;

    to_shaped = '{0, 0, 0, 0, 0};
    to_bypass = '{0, 0, 0, 0, 0};
    start_stream(SHAPED);
    cycles(40);
    attempts = 0;
    while (attempts < 40 && !(all_set(to_shaped) && all_set(to_bypass))) begin
      attempts++;
      repeat (attempts % 3)
        @(negedge cfg_clk);

      // bypass to shaped
      first_shaped_frame = -1;
      fork
        reg_write(MODE_ADDR, 32'h1);
        `WAIT_FOR(probe.mode_shaped === 1'b1, 400, landed)
      join
      position = landed < 0 ? -1 : west_position[landed % HISTORY];
      if (position >= 0)
        to_shaped[position] = 1'b1;
      `WAIT_FOR(first_shaped_frame >= 0, 200, first_frame)
      opened = open_at[1];
      cycles(50 + attempts % 5);
      if (first_frame < 0)
        fail("no shaped frame after the change to shaped");
      for (int gate = 0; gate < 5; gate++)
        if (open_at[gate] != landed)
          fail($sformatf("gate %0d opened at the end of cycle %0d, MODE.shaped first 1 in cycle %0d", gate,
                         open_at[gate], landed));
      line = $sformatf("attempt %0d: to shaped at beat %0d (cycle %0d), gates open from the end of cycle %0d, first shaped west beat 0 in cycle %0d",
                       attempts, position, landed, opened, first_shaped_frame - SHAPED_LATENCY);

      // shaped to bypass
      fork
        reg_write(MODE_ADDR, 32'h0);
        `WAIT_FOR(probe.mode_shaped === 1'b0, 400, landed)
      join
      position = landed < 0 ? -1 : west_position[landed % HISTORY];
      if (position >= 0)
        to_bypass[position] = 1'b1;
      `WAIT_FOR(probe.draining === 1'b0 && probe.mode_active === 1'b0, 200, drained)
      cycles(20);
      if (drained < 0)
        fail("the drain did not end");
      note($sformatf("%s; to bypass at beat %0d (cycle %0d), last shaped east beat in cycle %0d, gates closed at the end of cycle %0d",
                     line, position, landed, last_shaped, close_at[0]));
      for (int gate = 0; gate < 5; gate++)
        if (close_at[gate] <= last_shaped)
          fail($sformatf("gate %0d closed at the end of cycle %0d, before the last shaped beat left in cycle %0d",
                         gate, close_at[gate], last_shaped));
    end
    note($sformatf("beats reached in %0d attempts: to shaped %b, to bypass %b (beat 4 to 0)", attempts,
                   {to_shaped[4], to_shaped[3], to_shaped[2], to_shaped[1], to_shaped[0]},
                   {to_bypass[4], to_bypass[3], to_bypass[2], to_bypass[1], to_bypass[0]}));
    if (!(all_set(to_shaped) && all_set(to_bypass)))
      fail("a beat position of the mode change was not reached");
    stop_stream();
  endtask

  // Scan shift and capture with the root clock on tck: in shift every gate passes the clock,
  // in capture each follows its functional enable
  task automatic scan_gates();
    int start_edges [5];

    checking = 1'b0;
    @(negedge tck);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      scan_in = pass == 0 ? 16'h0000 : 16'hFFFF;
      checking = 1'b1;
      start_edges = gate_edges;
      repeat (SCAN_SHIFTS)
        @(negedge tck);
      for (int gate = 0; gate < 5; gate++)
        if (gate_edges[gate] - start_edges[gate] != SCAN_SHIFTS)
          fail($sformatf("gated clock %0d rose %0d times in %0d shift cycles", gate, gate_edges[gate] - start_edges[gate],
                         SCAN_SHIFTS));
      note($sformatf("shift of %0d %0ds: gated edges %0d %0d %0d %0d %0d; terms shaped %b active %b draining %b pending %b",
                     SCAN_SHIFTS, pass, gate_edges[0] - start_edges[0], gate_edges[1] - start_edges[1], gate_edges[2] - start_edges[2],
                     gate_edges[3] - start_edges[3], gate_edges[4] - start_edges[4], probe.mode_shaped, probe.mode_active,
                     probe.draining, probe.sign_pending));
      if ({probe.mode_shaped, probe.mode_active, probe.draining, probe.sign_pending} !== {4{pass == 1}})
        fail("the enable terms do not hold the shifted value");

      // one capture edge
      scan_en = 1'b0;
      start_edges = gate_edges;
      @(negedge tck);
      for (int gate = 0; gate < 5; gate++)
        if (gate_edges[gate] - start_edges[gate] != pass)
          fail($sformatf("gated clock %0d rose %0d times at a capture edge with its enable at %0d", gate,
                         gate_edges[gate] - start_edges[gate], pass));
      note($sformatf("capture with the enables at %0d: gated edges %0d %0d %0d %0d %0d", pass, gate_edges[0] - start_edges[0],
                     gate_edges[1] - start_edges[1], gate_edges[2] - start_edges[2], gate_edges[3] - start_edges[3],
                     gate_edges[4] - start_edges[4]));
      checking = 1'b0;
      scan_en = 1'b1;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------ run

  initial begin
    int gated;
    int macro;
    int wdata;
    int index;
    int fall;
    int length;
    int checks_before;
    int unknown_before;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("only=%s", only));
    foreach (count_words[word])
      count_words[word] = 'x;
    foreach (subseq_words[word])
      subseq_words[word] = 'x;
    $readmemh({case_dir, "/count_table.hex"}, count_words);
    $readmemh({case_dir, "/subseq_table.hex"}, subseq_words);
    if ($isunknown(count_words[6]) || $isunknown(subseq_words[255]))
      fail($sformatf("cannot read the tables from %s", case_dir));
    shaped_length = read_west("shaped_random", shaped_beats_in);
    bypass_length = read_west("bypass_random", bypass_beats_in);
    stream_frames = shaped_length / FRAME_BEATS * FRAME_BEATS;
    while (stream_frames > 0 && shaped_beats_in[stream_frames - 1][577] !== 1'b1)
      stream_frames -= FRAME_BEATS;
    note($sformatf("west beats: %0d shaped (%0d in back-to-back frames), %0d bypass", shaped_length, stream_frames,
                   bypass_length));

    // Start with the lanes unpowered and the resets going from unknown to asserted
    begin_case("reset", "the three resets from unknown, then the first register access");
    lanes_down(1'b0);
    #2ns;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    @(middle);
    checking = 1'b1;
    note("resets asserted, checking every cycle");
    #20ns;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    cycles(12);
    tap_reset();
    reg_write(POWER_ADDR, power_value(1'b0, OFF));
    cycles(10);
    note($sformatf("table lines and lane chain inputs unknown in %0d cycles, the last %0d, before the first register access; release 1.2's in %0d",
                   early_unknown, last_early_unknown, reference_early_unknown));
    if (probe.lanes_ready !== 1'b0 || dut.u_lane0.idx_data !== '0)
      fail($sformatf("lanes_ready %b and idx_data %s after reset", probe.lanes_ready,
                     $isunknown(dut.u_lane0.idx_data) ? "unknown" : "not 0"));
    end_case();

    if (start_case("bypass_lanes_off", "steady bypass with the lanes unpowered, from reset")) begin
      steady_bypass(4 * bypass_length, 1'b0);
      end_case();
    end

    if (start_case("bist_register", "sign-buffer BIST from BIST_CTRL in steady bypass")) begin
      sign_bist(1'b0);
      end_case();
    end

    if (start_case("bist_tap", "sign-buffer BIST from the TAP in steady bypass")) begin
      sign_bist(1'b1);
      end_case();
    end

    for (int which = 1; which <= 2; which++)
      if (start_case($sformatf("%s_bist_opening", reset_name(which)),
                     $sformatf("%s in the cycle in which the sign gate opens for a BIST start", reset_name(which)))) begin
        reset_at_bist_opening(which);
        end_case();
      end

    if (start_case("rst_n_bist_opening", "rst_n in the cycle in which the sign gate opens for a BIST start")) begin
      reset_at_bist_opening(0);
      wait_state(OFF, 3000, "after rst_n");
      reg_write(POWER_ADDR, power_value(1'b0, OFF));
      end_case();
    end

    if (start_case("power_up", "rst_n, then a power-up under bypass traffic, lane inputs known and idx_data 0 until ON")) begin
      start_stream(BYPASS);
      checks_before = lane_input_checks;
      unknown_before = lane_unknown;
      reset_pulse(0, 20ns);
      wait_state(OFF, 3000, "after rst_n");
      reg_write(POWER_ADDR, power_value(1'b0, OFF));
      state_cycles = '{default: 0};
      state_index_nonzero = '{default: 0};
      state_reference_index = '{default: 0};
      power_up("power-up");
      cycles(20);
      stop_stream();
      for (int state = SETTLE; state <= ON; state++) begin
        note($sformatf("state %0d: %0d cycles, idx_data not 0 in %0d, release 1.2's not 0 or unknown in %0d", state,
                       state_cycles[state], state_index_nonzero[state], state_reference_index[state]));
        if (state_cycles[state] == 0)
          fail($sformatf("state %0d not seen", state));
        if (state != ON && state_index_nonzero[state] != 0)
          fail($sformatf("idx_data not 0 in %0d cycles of state %0d", state_index_nonzero[state], state));
      end
      note($sformatf("lane inputs checked in %0d cycles from the case's rst_n, unknown in %0d",
                     lane_input_checks - checks_before, lane_unknown - unknown_before));
      end_case();
    end

    if (start_case("bypass_lanes_on", "steady bypass with the lanes powered")) begin
      if (probe.power_state !== 4'(ON))
        power_up("power-up");
      steady_bypass(4 * bypass_length, 1'b1);
      end_case();
    end

    if (probe.power_state !== 4'(ON))
      power_up("power-up");
    load_tables("load");

    if (start_case("shaped_drain", "steady shaped traffic, then bypass in mid-traffic and the drain")) begin
      reg_write(MODE_ADDR, 32'h1);
      start_stream(SHAPED);
      cycles(60);
      window_open();
      cycles(1500);
      note(window_text(gated, macro, wdata, index));
      if (gated != 5 * 1500 || macro != 6 * 1500)
        fail($sformatf("%0d gated edges and %0d macro clock edges in 1500 cycles of steady shaped traffic", gated,
                       macro));
      note($sformatf("%0d shaped east beats so far, windows checked for %0d", shaped_beats, window_checks));
      drain(-1, 0);
      end_case();
    end

    if (start_case("mode_changes", "mode changes landing at each beat of a frame, both ways")) begin
      mode_changes();
      end_case();
    end

    for (int which = 1; which <= 2; which++)
      if (start_case($sformatf("%s_drain", reset_name(which)), $sformatf("%s 10 cycles into a drain",
                                                                          reset_name(which)))) begin
        reg_write(MODE_ADDR, 32'h1);
        drain(which, 200);
        end_case();
      end

    for (int which = 1; which <= 2; which++)
      if (start_case($sformatf("%s_mode_opening", reset_name(which)),
                     $sformatf("%s in the cycle in which the gates open for MODE.shaped = 1", reset_name(which)))) begin
        reset_at_mode_opening(which);
        end_case();
      end

    if (start_case("rst_n_drain", "rst_n 10 cycles into a drain")) begin
      reg_write(MODE_ADDR, 32'h1);
      drain(0, 200);
      recover("after rst_n");
      end_case();
    end

    if (start_case("rst_n_mode_opening", "rst_n in the cycle in which the gates open for MODE.shaped = 1")) begin
      reset_at_mode_opening(0);
      recover("after rst_n");
      end_case();
    end

    if (start_case("supply_loss", "shaped traffic, the pin falling in beat 1000 and VDD_S out of range 5 ns later")) begin
      reg_write(MODE_ADDR, 32'h1);
      start_stream(SHAPED);
      `WAIT_FOR(stream_index >= LOSS_BEAT, 3000, fall)
      #50ps;
      supply_loss(LEAD_MIN);
      note("pin fell");
      `WAIT_FOR(probe.draining === 1'b1, 100, fall)
      `WAIT_FOR(probe.draining === 1'b0 && probe.mode_active === 1'b0, 200, fall)
      cycles(40);
      stop_stream();
      note($sformatf("drain ended in cycle %0d, last shaped east beat in cycle %0d, gates closed at the end of cycles %0d %0d %0d %0d %0d",
                     fall, last_shaped, close_at[0], close_at[1], close_at[2], close_at[3], close_at[4]));
      for (int gate = 0; gate < 5; gate++)
        if (close_at[gate] <= last_shaped)
          fail($sformatf("gate %0d closed at the end of cycle %0d, the last shaped beat left in cycle %0d", gate,
                         close_at[gate], last_shaped));
      wait_state(OFF, 3000, "after the loss");
      reg_expect(STATUS_ADDR, 32'h4, 32'h4, "STATUS.supply_lost");
      clear_status();
      end_case();
    end

    note($sformatf("%0d cycles checked: gated edges against their enables in %0d, held registers in %0d %0d %0d %0d %0d cycles, sign registers at reset in %0d",
                   checked_cycles, enable_checks, held_checks[0], held_checks[1], held_checks[2], held_checks[3],
                   held_checks[4], reset_checks));
    note($sformatf("macro write data 0 in %0d cycles, idx_data 0 in %0d, lane inputs known in %0d (%0d unknown), east port in %0d, shaped beats %0d with their gate windows checked in %0d",
                   wdata_zero_checks, index_zero_checks, lane_input_checks, lane_unknown, east_checks, shaped_beats,
                   window_checks));
    note($sformatf("ports against release 1.2: %0d clk_core, %0d cfg_clk and %0d tck samples, %0d differences; gated clocks unknown %0d times, %0d short pulses",
                   compared[0], compared[1], compared[2], differences, gate_unknown, short_pulses));
    note($sformatf("%0d samples of an access cut by rst_n end with reg_err where release 1.2 ended without it",
                   reset_errors));

    if (start_case("scan_gates", "scan shift passes every gated clock, capture follows the enables")) begin
      scan_gates();
      end_case();
    end

    foreach (probe_names[index])
      note($sformatf("probe %s: %0d failures", probe_names[index],
                     probe_failures.exists(probe_names[index]) ? probe_failures[probe_names[index]] : 0));
    if (errors != case_total)
      results.push_back($sformatf("%s FAIL (%0d errors)", pad("outside the cases", 24), errors - case_total));
    foreach (results[line])
      $display("clock-gates: result %s", results[line]);
    if (errors == 0)
      $display("clock-gates: PASS");
    else begin
      $display("clock-gates: FAIL (%0d errors)", errors);
      $error("clock-gates failed");
    end
    $finish;
  end

  initial begin
    int limit_us;

    limit_us = 2000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    $display("clock-gates: FAIL time-out after %0d us", limit_us);
    $fatal(1, "clock-gates timed out");
  end

endmodule
