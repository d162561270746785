// Supply faults, four-state

// Drive every output of a lane to X, as a lane whose supply has left its range does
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

// Count the clock edges that a lane receives, and flag any while VDD_S is out of range
`define LANE_WATCH(index, lane) \
  always @(posedge dut.lane.clk_core) \
    if (checking) begin \
      lane_edges[index]++; \
      if (!vdds_up) \
        fail($sformatf("lane %0d clocked while VDD_S is out of range", index)); \
    end \
  always @(dut.lane.lane_rst_n) \
    if (checking && dut.lane.lane_rst_n !== 1'b0 && !vdds_up) \
      fail($sformatf("lane %0d reset is %b while VDD_S is out of range", index, dut.lane.lane_rst_n));

module power_fault_tb;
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

  localparam logic [31:0] CHIP_ID     = 32'h4553_5301;
  localparam logic [31:0] POWER_RESET = 32'hFFB4_0000;
  localparam logic [3:0]  TAP_MBIST   = 4'b1000;

  localparam int OFF       = 0;
  localparam int RAMP      = 1;
  localparam int SETTLE    = 2;
  localparam int CLOCK     = 3;
  localparam int RELEASE   = 4;
  localparam int ON        = 5;
  localparam int ISOLATE   = 6;
  localparam int RESET     = 7;
  localparam int STOP      = 8;
  localparam int DISCHARGE = 9;

  localparam int RAMP_UNIT      = 1 << 14;
  localparam int DISCHARGE_UNIT = 1 << 16;
  localparam int MAX_BEATS      = 4096;
  localparam int SHAPED_LATENCY = 30;
  localparam int BYPASS_LATENCY = 5;
  localparam int FRAME_BEATS    = 5;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int WIPE_CYCLES    = 1000;
  localparam realtime WIPE_PHASE = 20ps;
  localparam realtime RAMP_UP    = 120ns;
  localparam realtime FALL_TIME  = 150ns;
  localparam realtime LEAD_MIN   = 5ns;
  localparam realtime LEAD       = 20ns;
  localparam int      LOSS_BEAT  = 1000;

  // Write the smallest nonzero limits, one unit each (RAMP 11.1 us, DISCHARGE 44.4 us), so that
  // each time-out case ends within a short run. The regulator model ramps in 120 ns and
  // discharges in 150 ns, far inside either limit, so no other case times out.
  localparam logic [31:0] LIMITS = {8'd1, 8'd1, 16'd0};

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

  power_fault_probes probe ();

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
  int      lane_edges [4] = '{0, 0, 0, 0};
  string   case_name = "start";
  int      case_errors = 0;
  string   results [$];
  int      cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors - case_errors <= 12)
      $display("power-fault: ERROR %s: %s at %t (cycle %0d)", case_name, text, $realtime, cycle);
  endfunction

  function automatic void note(string text);
    $display("power-fault: %s (%t, cycle %0d)", text, $realtime, cycle);
  endfunction

  // Number the clk_core cycles: cycle n runs from its opening edge to the edge that ends it,
  // and the middle event marks its falling edge, where the checks sample
  int      half = 0;
  event    middle;
  logic    flag_now = 1'b1;
  logic    flag_before = 1'b1;
  int      state_now = DISCHARGE;
  int      state_before = DISCHARGE;
  int      entered = 0;
  bit      reset_since_middle = 1'b0;
  bit      reset_seen = 1'b0;
  bit      fell_since_on = 1'b1;

  always @(posedge clk_core)
    cycle++;

  always @(negedge clk_core) begin
    half = cycle;
    flag_before = flag_now;
    flag_now = probe.flag;
    state_before = state_now;
    state_now = $isunknown(probe.state) ? -1 : int'(probe.state);
    if (state_now != state_before)
      entered = half;
    if (state_now == ON && state_before != ON)
      fell_since_on = 1'b0;
    reset_seen = reset_since_middle;
    reset_since_middle = 1'b0;
    ->middle;
  end

  task automatic at_cycle(input int target);
    if (half > target)
      fail($sformatf("the bench came to cycle %0d late, at cycle %0d", target, half));
    while (half < target)
      @(middle);
  endtask

  task automatic cycles(input int count);
    at_cycle(half + count);
  endtask

  // Wait until the sequencer is in a state, and give the first cycle of its visit
  task automatic wait_state(input int state, input int limit, input string text, output int entry);
    int start;

    start = half;
    while (state_now != state && half - start < limit)
      @(middle);
    entry = entered;
    if (state_now != state)
      fail($sformatf("%s: state %0d not reached in %0d cycles, state %0d", text, state, limit, state_now));
  endtask

  // ------------------------------------------------------------------ lanes and regulator

  // Take every lane off its supply: outputs unknown at once, and the macros' words and every
  // flop and latch unknown. Shifting X through the chains reaches every flop of the lane; the
  // lane is isolated and unclocked meanwhile.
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
    if (chains_lost != 32 || memories_lost != 64)
      fail($sformatf("VDD_S out of range: %0d lane chains and %0d lane macros lost, expected 32 and 64",
                     chains_lost, memories_lost));
  endtask

  task automatic lanes_up();
    `LANE_ON(u_lane0)
    `LANE_ON(u_lane1)
    `LANE_ON(u_lane2)
    `LANE_ON(u_lane3)
    vdds_up = 1'b1;
  endtask

  // VDD_S regulator. pwr_vdds_good rises RAMP_UP after pwr_vdds_en, falls fall_time after
  // pwr_vdds_en falls, and VDD_S leaves its range lead_time after pwr_vdds_good falls.
  // rise_stuck and fall_stuck are the regulator's own faults.
  realtime fall_time = FALL_TIME;
  realtime lead_time = LEAD;
  bit      rise_stuck = 1'b0;
  bit      fall_stuck = 1'b0;
  bit      regulator_on = 1'b0;
  bit      wait_enable_low = 1'b0;
  realtime high_time = 0;
  realtime low_time = 0;
  realtime good_rise_at = 0;
  realtime good_fall_at = 0;
  int      downs = 0;

  task automatic out_of_range(input realtime lead);
    fork
      begin
        #(lead);
        if (vdds_up) begin
          lanes_down(1'b1);
          downs++;
        end
      end
    join_none
  endtask

  task automatic supply_rise();
    lanes_up();
    pwr_vdds_good = 1'b1;
    regulator_on = 1'b1;
    good_rise_at = $realtime;
  endtask

  task automatic supply_fall();
    pwr_vdds_good = 1'b0;
    regulator_on = 1'b0;
    good_fall_at = $realtime;
    out_of_range(lead_time);
  endtask

  always begin
    #1ns;
    if (pwr_vdds_en === 1'b1 && !wait_enable_low) begin
      low_time = 0;
      if (!regulator_on && !rise_stuck) begin
        high_time += 1ns;
        if (high_time >= RAMP_UP)
          supply_rise();
      end
    end
    else begin
      high_time = 0;
      if (pwr_vdds_en !== 1'b1)
        wait_enable_low = 1'b0;
      if (regulator_on && !fall_stuck) begin
        low_time += 1ns;
        if (low_time >= fall_time)
          supply_fall();
      end
    end
  end

  // Lose VDD_S now: the pin falls, and VDD_S leaves its range after the lead. Returns the cycle
  // of the fall, and checks that the clamps closed at once.
  task automatic supply_loss(input realtime lead, output int fall_cycle);
    fall_cycle = cycle;
    pwr_vdds_good = 1'b0;
    regulator_on = 1'b0;
    wait_enable_low = 1'b1;
    good_fall_at = $realtime;
    out_of_range(lead);
    #50ps;
    if (probe.isolate !== 1'b1 || probe.clamped !== '0)
      fail($sformatf("clamps not closed 50 ps after the pin fell: isolate %b", probe.isolate));
  endtask

  // Lower the pin for a time shorter than a cycle while VDD_S stays in range
  task automatic supply_pulse(input realtime width, output int fall_cycle);
    fall_cycle = cycle;
    pwr_vdds_good = 1'b0;
    #(width);
    if (probe.isolate !== 1'b1 || probe.clamped !== '0)
      fail($sformatf("clamps not closed at the end of a %.0f ps pulse", width / 1ps));
    pwr_vdds_good = 1'b1;
  endtask

  // Drop the pin 200 ps into the next cycle
  task automatic loss_next_cycle(input realtime lead, output int fall_cycle);
    @(posedge clk_core);
    #0.2ns;
    supply_loss(lead, fall_cycle);
  endtask

  always @(negedge pwr_vdds_good)
    fell_since_on = 1'b1;

  `LANE_WATCH(0, u_lane0)
  `LANE_WATCH(1, u_lane1)
  `LANE_WATCH(2, u_lane2)
  `LANE_WATCH(3, u_lane3)

  // ------------------------------------------------------------------ checks every cycle

  // Sequencer outputs against the state, the clamps, the spine registers and the east port,
  // at the middle of every cycle
  int  edges_before [4] = '{0, 0, 0, 0};
  int  unknown_cycles = 0;
  int  checked_cycles = 0;

  always @(negedge rst_n)
    reset_since_middle = 1'b1;

  always @(middle)
    if (checking) begin
      checked_cycles++;
      if (state_now < 0 || state_now > DISCHARGE)
        fail($sformatf("sequencer state %b", probe.state));
      else begin
        if (pwr_vdds_en !== (state_now inside {[RAMP:STOP]}))
          fail($sformatf("pwr_vdds_en %b in state %0d", pwr_vdds_en, state_now));
        if (probe.lanes_on !== (state_now == ON))
          fail($sformatf("lanes_on %b in state %0d", probe.lanes_on, state_now));
        if ((state_now != ON || fell_since_on) && probe.isolate !== 1'b1)
          fail($sformatf("isolation %b in state %0d, pin fallen since ON %b", probe.isolate, state_now,
                         fell_since_on));
        if (state_now == ON && !fell_since_on && probe.isolate !== 1'b0)
          fail($sformatf("isolation %b in ON", probe.isolate));
        foreach (lane_edges[lane]) begin
          logic reset_n;
          bit   clocked;

          reset_n = lane == 0 ? dut.u_lane0.lane_rst_n : lane == 1 ? dut.u_lane1.lane_rst_n :
                    lane == 2 ? dut.u_lane2.lane_rst_n : dut.u_lane3.lane_rst_n;
          if (reset_n !== (state_now inside {RELEASE, ON, ISOLATE}))
            fail($sformatf("lane %0d reset %b in state %0d", lane, !reset_n, state_now));
          clocked = lane_edges[lane] != edges_before[lane];
          if (!reset_seen && state_before >= 0 && clocked != (state_before inside {[CLOCK:RESET]}))
            fail($sformatf("lane %0d clock edge %0d at the end of a cycle in state %0d", lane, clocked,
                           state_before));
          edges_before[lane] = lane_edges[lane];
        end
      end
      if (probe.isolate === 1'b1 && probe.clamped !== '0)
        fail("lane outputs pass the closed clamps");
      if (probe.unknown !== 5'b0) begin
        unknown_cycles++;
        fail($sformatf("unknown registers (sequencer, register core, arbiter, distributor, east port: %b)",
                       {probe.unknown[0], probe.unknown[1], probe.unknown[2], probe.unknown[3],
                        probe.unknown[4]}));
      end
      if ($isunknown({east_valid, east_frame}) || $isunknown(east_data))
        fail($sformatf("unknown east port: east_valid %b east_frame %b east_data %s", east_valid, east_frame,
                       $isunknown(east_data) ? "X" : "known"));
      else if (!east_valid && (east_frame !== 1'b0 || east_data !== '0))
        fail("east_data or east_frame not 0 while east_valid is 0");
      if (rst_n === 1'b0 && east_valid !== 1'b0)
        fail("east_valid during a core reset");
    end

  always @(negedge cfg_clk)
    if (checking) begin
      if ($isunknown({reg_ack, reg_err, reg_rdata}))
        fail($sformatf("unknown register port output: reg_ack %b reg_err %b reg_rdata %h", reg_ack,
                       reg_err, reg_rdata));
      else if (!reg_ack && (reg_err || reg_rdata != '0))
        fail("reg_err or reg_rdata not 0 while reg_ack is low");
    end

  // ------------------------------------------------------------------ coverage of the sequencer

  int  state_visits [16];
  int  transitions [16][16];
  int  losses [16];
  int  resets [16];
  int  held_cycles = 0;
  int  ramp_timeouts = 0;
  int  discharge_timeouts = 0;
  logic [4:0] status_before = '0;

  always @(middle)
    if (checking && state_now >= 0) begin
      if (state_now != state_before || state_visits[state_now] == 0)
        state_visits[state_now]++;
      if (state_before >= 0 && state_now != state_before && !reset_seen) begin
        transitions[state_before][state_now]++;
        if (state_now == DISCHARGE && state_before inside {[SETTLE:STOP]} && flag_before === 1'b0)
          losses[state_before]++;
        if (state_now == DISCHARGE && state_before == RAMP && probe.status[3] === 1'b1)
          ramp_timeouts++;
      end
      if (state_now == OFF && probe.power_on === 1'b1 && (probe.status[2] === 1'b1 || probe.status[3] === 1'b1))
        held_cycles++;
      if (state_now == DISCHARGE && probe.status[4] === 1'b1 && status_before[4] === 1'b0)
        discharge_timeouts++;
      status_before = probe.status;
    end

  always @(negedge rst_n)
    if (checking && !$isunknown(probe.state))
      resets[probe.state]++;

  // DISCHARGE leaves for OFF when the flag is seen low, once it has lasted 8 cycles after an
  // entry from another state, or at once after a core reset has passed its synchronizer
  int  exit_due = 0;
  int  late_cycles = 0;
  int  late_visits = 0;
  int  late_worst = 0;
  int  lag = 0;

  always @(posedge rst_n)
    exit_due = half + 2;

  always @(middle)
    if (checking) begin
      if (state_now == DISCHARGE && state_before != DISCHARGE && !reset_seen)
        exit_due = entered + 7;
      if (state_before == DISCHARGE && state_now == DISCHARGE && flag_before === 1'b0 && rst_n === 1'b1 &&
          half - 1 >= exit_due) begin
        lag++;
        late_cycles++;
        if (lag == 1) begin
          late_visits++;
          if (late_visits <= 3)
            note($sformatf("DISCHARGE stays with the flag seen low in cycle %0d, exit due from cycle %0d",
                           half - 1, exit_due));
        end
        if (lag > late_worst)
          late_worst = lag;
      end
      else
        lag = 0;
    end

  function automatic string pad(input string text, input int width);
    string padded;

    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string state_name(input int state);
    case (state)
      OFF:       return "OFF";
      RAMP:      return "RAMP";
      SETTLE:    return "SETTLE";
      CLOCK:     return "CLOCK";
      RELEASE:   return "RELEASE";
      ON:        return "ON";
      ISOLATE:   return "ISOLATE";
      RESET:     return "RESET";
      STOP:      return "STOP";
      DISCHARGE: return "DISCHARGE";
      default:   return $sformatf("%0d", state);
    endcase
  endfunction

  // Print the states and transitions reached, and those of the Heaven-ESS interface that were not
  function automatic void coverage_summary();
    string line;
    int    missed;
    int    from [$];
    int    to [$];
    bit    added [$];

    line = "";
    for (int state = 0; state <= DISCHARGE; state++)
      line = {line, $sformatf(" %s %0d", state_name(state), state_visits[state])};
    $display("power-fault: coverage: entries of each state:%s", line);

    // List the interface's transitions, marking those added in release 1.2
    from = '{0, 1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 2, 3, 4, 5, 6, 7};
    to   = '{1, 2, 9, 3, 4, 5, 6, 7, 8, 9, 0, 9, 9, 9, 9, 9, 9};
    added = '{0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
    missed = 0;
    foreach (from[index]) begin
      $display("power-fault: coverage: %s -> %s %6d%s", pad(state_name(from[index]), 9),
               pad(state_name(to[index]), 9), transitions[from[index]][to[index]],
               added[index] ? "  (release 1.2)" : "");
      if (transitions[from[index]][to[index]] == 0) begin
        missed++;
        $display("power-fault: coverage: NOT REACHED %s -> %s", state_name(from[index]), state_name(to[index]));
      end
    end
    for (int state = SETTLE; state <= STOP; state++) begin
      $display("power-fault: coverage: supply loss in %s %6d  (release 1.2)", pad(state_name(state), 9),
               losses[state]);
      if (losses[state] == 0) begin
        missed++;
        $display("power-fault: coverage: NOT REACHED supply loss in %s", state_name(state));
      end
    end
    $display("power-fault: coverage: RAMP time-outs %0d, DISCHARGE time-outs %0d, cycles held in OFF by a cause bit %0d  (release 1.2)",
             ramp_timeouts, discharge_timeouts, held_cycles);
    if (ramp_timeouts == 0 || discharge_timeouts == 0 || held_cycles == 0) begin
      missed++;
      $display("power-fault: coverage: NOT REACHED a time-out or the hold in OFF");
    end
    line = "";
    for (int state = 0; state <= DISCHARGE; state++)
      if (resets[state] != 0)
        line = {line, $sformatf(" %s %0d", state_name(state), resets[state])};
    $display("power-fault: coverage: core resets by state:%s", line);

    // Fail on any other step between states
    for (int first = 0; first < 16; first++)
      for (int second = 0; second < 16; second++)
        if (transitions[first][second] != 0) begin
          bit listed;

          listed = 1'b0;
          foreach (from[index])
            listed |= from[index] == first && to[index] == second;
          if (!listed)
            fail($sformatf("sequencer stepped from %s to %s, which the interface does not list",
                           state_name(first), state_name(second)));
        end
    $display("power-fault: coverage: %0d of the interface's transitions and events not reached; states 10 to 15 are unused codes, which no input reaches",
             missed);
    if (missed != 0 && only == "")
      fail($sformatf("%0d transitions or events not reached", missed));
  endfunction

  // ------------------------------------------------------------------ register port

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

  task automatic reg_refused(input logic write, input logic [7:0] addr, input logic [31:0] data, input string text);
    logic [31:0] rdata;
    logic        err;

    access(write, addr, data, rdata, err);
    if (err !== 1'b1 || rdata !== '0)
      fail($sformatf("%s: %s of 0x%02h gave err %b data 0x%08h, expected a refusal", text,
                     write ? "write" : "read", addr, err, rdata));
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

  // POWER as the interface gives it: limits, lanes_on, state and on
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

  // Select MBIST and shift its register: update [3:0] mask, [4] sign buffer, [5] start;
  // capture [0] busy, [1] owned by the TAP, [2] bist_refused, [3] any fail, [4] all done
  task automatic tap_mbist(input logic [7:0] update, output logic [7:0] capture);
    logic [31:0] data;

    tap_shift(1'b1, 4, {28'd0, TAP_MBIST}, data);
    tap_shift(1'b0, 8, {24'd0, update}, data);
    capture = data[7:0];
  endtask

  task automatic tap_expect(input logic [4:0] expected, input string text);
    logic [7:0] capture;

    // Let the status cross to tck before it is captured
    repeat (4)
      @(posedge tck);
    tap_mbist(8'h00, capture);
    if (capture[4:0] !== expected)
      fail($sformatf("%s: TAP MBIST captures %b, expected %b", text, capture[4:0], expected));
  endtask

  // ------------------------------------------------------------------ tables and traffic

  logic [579:0] west_beats [MAX_BEATS];
  logic [579:0] east_want [MAX_BEATS];
  logic [579:0] east_seen [MAX_BEATS];
  logic [255:0] count_words [64];
  logic [63:0]  subseq_words [256];
  string        case_dir = "tests/cases";
  int           beat_now = -1;
  int           traffic_start = 0;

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
    reg_write(TBL_ADDR_ADDR, table_addr(0, 1'b1, 1'b1));
    for (int word = 0; word < 256; word++)
      for (int slice = 0; slice < 2; slice++)
        reg_write(TBL_DATA_ADDR + 8'(slice), subseq_words[word][32 * slice +: 32]);
    reg_expect(TBL_ADDR_ADDR, table_addr(0, 1'b1, 1'b1), 32'h0001_FFFF, "TBL_ADDR after the last word");
    reg_write(TBL_CTRL_ADDR, 32'h0);
    cfg_half = 2.5ns;
    note($sformatf("%s: tables loaded, %0d errors", text, errors - errors_before));
  endtask

  function automatic int read_case(string name);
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
    if (length == 0 || !$isunknown(west_beats[length]) || !$isunknown(east_want[length]))
      fail($sformatf("cannot read matching beats from %s and %s", west_file, east_file));
    return length;
  endfunction

  // Present west beats 0 to cut - 1 from the next cycle on, then idle, and record the east port
  // for length cycles; beat j and east line j share a cycle
  task automatic run_traffic(input int cut, input int length);
    @(negedge clk_core);
    traffic_start = cycle;
    for (int beat = 0; beat < length; beat++) begin
      east_seen[beat] = {2'b00, east_valid, east_frame, east_data};
      {west_valid, west_frame, west_data} = beat < cut ? west_beats[beat][577:0] : '0;
      beat_now = beat;
      @(negedge clk_core);
    end
    {west_valid, west_frame, west_data} = '0;
    beat_now = -1;
  endtask

  // The east line expected in cycle beat of a shaped run whose pin fell in the cycle of west
  // beat loss (none if negative), frames of 5 beats starting at multiples of 5. MODE.shaped
  // reads 0 from loss + 3, so the last shaped frame starts at or before loss + 2; west beats
  // from 5 to 29 cycles after it are dropped and later ones pass as bypass beats. Lane k's
  // amplitude codes read 0 from loss + 6 - k, because its clamps closed in cycle loss.
  function automatic logic [577:0] east_expected(input int beat, input int cut, input int loss);
    int           last;
    logic [579:0] line;

    if (loss < 0)
      return east_want[beat][577:0];
    last = (loss + 2) / FRAME_BEATS * FRAME_BEATS;
    if (beat > last + SHAPED_LATENCY + FRAME_BEATS - 1) begin
      if (beat - BYPASS_LATENCY >= cut || west_beats[beat - BYPASS_LATENCY][577] !== 1'b1)
        return '0;
      return west_beats[beat - BYPASS_LATENCY][577:0];
    end
    line = east_want[beat];
    if (line[577] === 1'b1)
      for (int lane = 0; lane < 4; lane++)
        if (beat >= loss + 6 - lane)
          for (int label = 48 * lane; label < 48 * lane + 48; label++)
            line[3 * label +: 2] = 2'b00;
    return line[577:0];
  endfunction

  // Dropped bypass frames: markers 5 to 29 cycles after the last shaped beat 0
  function automatic int drops_expected(input int cut, input int loss);
    int last;
    int count;

    last = (loss + 2) / FRAME_BEATS * FRAME_BEATS;
    count = 0;
    for (int beat = last + 1; beat <= last + SHAPED_LATENCY - 1 && beat < cut; beat++)
      count += west_beats[beat][577] === 1'b1 && west_beats[beat][576] === 1'b1;
    return count;
  endfunction

  // The reference model's east beats of a run with a loss, which the rules above must give too
  logic [579:0] east_loss [MAX_BEATS];

  task automatic read_loss_case(input string name, input int length);
    string file;
    int    differ;

    file = {case_dir, "/", name, "_east.hex"};
    for (int beat = 0; beat < MAX_BEATS; beat++)
      east_loss[beat] = 'x;
    $readmemh(file, east_loss);
    if ($isunknown(east_loss[length - 1]) || !$isunknown(east_loss[length]))
      fail($sformatf("cannot read %0d beats from %s", length, file));
    differ = 0;
    for (int beat = 0; beat < length; beat++)
      if (east_loss[beat][577:0] !== east_expected(beat, length, LOSS_BEAT)) begin
        differ++;
        if (differ <= 4)
          fail($sformatf("%s beat %0d differs from the interface's rules for a fall in beat %0d", file, beat,
                         LOSS_BEAT));
      end
    note($sformatf("%s: %0d beats, %0d differ from the interface's rules", file, length, differ));
  endtask

  task automatic compare_traffic(input string name, input int cut, input int length, input int loss);
    int mismatches;
    int valid_beats;
    int zeroed;

    mismatches = 0;
    valid_beats = 0;
    zeroed = 0;
    for (int beat = 0; beat < length; beat++) begin
      logic [577:0] want;

      want = loss >= 0 ? east_loss[beat][577:0] : east_want[beat][577:0];
      valid_beats += east_seen[beat][577] === 1'b1;
      if (loss >= 0 && want[577] && want[576:0] !== east_want[beat][576:0] &&
          beat < (loss + 2) / FRAME_BEATS * FRAME_BEATS + SHAPED_LATENCY + FRAME_BEATS)
        zeroed++;
      if (east_seen[beat][577:0] !== want) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s east beat %0d: valid %b frame %b data %h, expected valid %b frame %b data %h",
                         name, beat, east_seen[beat][577], east_seen[beat][576], east_seen[beat][575:0],
                         want[577], want[576], want[575:0]));
      end
    end
    note($sformatf("%s: %0d east beats compared, %0d valid, %0d with clamped amplitudes, %0d differ", name,
                   length, valid_beats, zeroed, mismatches));
  endtask

  task automatic set_mode(input bit shaped);
    reg_write(MODE_ADDR, {31'd0, shaped});
    reg_wait(MODE_ADDR, {29'd0, 1'b0, shaped, shaped}, 32'h7, 100, "mode in force");
  endtask

  // ------------------------------------------------------------------ sequences

  // Write POWER.on = 1 and wait until the sequencer is in ON, then check POWER
  task automatic power_up(input string text);
    int entry;

    reg_write(POWER_ADDR, power_value(1'b1, OFF));
    wait_state(ON, 3000, text, entry);
    reg_expect(POWER_ADDR, power_value(1'b1, ON), '1, {text, ": POWER in ON"});
  endtask

  task automatic power_down_to(input int state, input string text);
    int entry;

    reg_write(POWER_ADDR, power_value(1'b0, OFF));
    wait_state(state, 3000, text, entry);
  endtask

  task automatic power_down(input string text);
    power_down_to(OFF, text);
  endtask

  // Clear the cause bits and the counters, as the recovery does
  task automatic clear_status();
    reg_write(STATUS_ADDR, 32'h1F);
    reg_write(BOUND_ADDR, '1);
    reg_write(PARITY_ADDR, '1);
    reg_write(DROPS_ADDR, '0);
  endtask

  // The sequencer's answer to a fall of the pin in cycle fall, in states 2 to 8: the flag is
  // first seen low in fall + 2, and at the next edge the sequencer sets STATUS.supply_lost,
  // clears POWER.on and goes to DISCHARGE for at least 8 cycles. With the pin still low it then
  // goes to OFF.
  task automatic check_loss(input int fall, input string text);
    at_cycle(fall + 1);
    if (flag_now !== 1'b1)
      fail($sformatf("%s: the flag is low in cycle fall + 1", text));
    at_cycle(fall + 2);
    if (flag_now !== 1'b0)
      fail($sformatf("%s: the flag is %b in cycle fall + 2", text, flag_now));
    if (!(state_now inside {[SETTLE:STOP]}))
      fail($sformatf("%s: state %0d when the fall is seen", text, state_now));
    at_cycle(fall + 3);
    if (state_now != DISCHARGE || probe.status[2] !== 1'b1 || probe.power_on !== 1'b0 ||
        probe.mode_shaped !== 1'b0 || probe.tbl_open !== 1'b0)
      fail($sformatf("%s: cycle fall + 3 has state %0d, supply_lost %b, POWER.on %b, MODE.shaped %b, TBL_CTRL.open %b",
                     text, state_now, probe.status[2], probe.power_on, probe.mode_shaped, probe.tbl_open));
    for (int count = 4; count <= 10; count++) begin
      at_cycle(fall + count);
      if (state_now != DISCHARGE)
        fail($sformatf("%s: state %0d in cycle fall + %0d, DISCHARGE lasts at least 8 cycles", text,
                       state_now, count));
    end
    if (pwr_vdds_good === 1'b0) begin
      at_cycle(fall + 11);
      if (state_now != OFF)
        fail($sformatf("%s: state %0d in cycle fall + 11 with the pin low", text, state_now));
    end
    note($sformatf("%s: pin fell in cycle %0d, seen in %0d, DISCHARGE from %0d", text, fall, fall + 2, fall + 3));
  endtask

  // After a fault: OFF, held there by its cause bit, with POWER.on, MODE.shaped and
  // TBL_CTRL.open at 0
  task automatic check_lost(input string text, input logic [4:0] status);
    int entry;

    wait_state(OFF, 2000, text, entry);
    reg_expect(STATUS_ADDR, {27'd0, status}, '1, {text, ": STATUS"});
    reg_expect(POWER_ADDR, power_value(1'b0, OFF), '1, {text, ": POWER"});
    reg_expect(MODE_ADDR, 32'h0, 32'h1, {text, ": MODE.shaped"});
    reg_expect(TBL_CTRL_ADDR, 32'h0, '1, {text, ": TBL_CTRL"});
  endtask

  // Loss of VDD_S in a state of the power-up or power-down, dropped after some cycles in it
  task automatic loss_in_state(input int state, input int after, input bit up);
    int entry;
    int fall;

    if (up && state_now != OFF)
      power_down("power-down first");
    fork
      reg_write(POWER_ADDR, power_value(up, up ? OFF : ON));
      begin
        wait_state(state, 3000, case_name, entry);
        at_cycle(entry + after - 1);
        loss_next_cycle(LEAD, fall);
        check_loss(fall, $sformatf("loss %0d cycles into %s", after, state_name(state)));
      end
    join
    check_lost(case_name, 5'b00100);
    clear_status();
  endtask

  // Start an access whose request reaches the core side in the first cycle in which the
  // synchronized pin is low: the pin falls in the cycle in which the request's first
  // synchronizer stage rises, two cycles before the access is decided
  task automatic access_at_loss(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic err, output int fall);
    int decided;

    fall = -1;
    decided = -1;
    fork
      access(write, addr, wdata, rdata, err);
      begin
        do begin
          @(posedge clk_core);
          #0.1ns;
        end while (!(probe.request_meta === 1'b1 && probe.request === 1'b0 && probe.idle === 1'b1));
        #0.1ns;
        supply_loss(LEAD, fall);
        check_loss(fall, $sformatf("loss timed to the access to 0x%02h", addr));
      end
      begin
        do
          @(middle);
        while (probe.exec !== 1'b1);
        decided = half;
        if (flag_now !== 1'b0 || flag_before !== 1'b1)
          fail($sformatf("access to 0x%02h decided in cycle %0d with the flag %b, %b the cycle before", addr,
                         decided, flag_now, flag_before));
      end
    join
    if (decided != fall + 2)
      fail($sformatf("access to 0x%02h decided in cycle %0d, pin fell in cycle %0d", addr, decided, fall));
    note($sformatf("%s: access to 0x%02h decided in cycle %0d, the first with the flag low; err %b", case_name,
                   addr, decided, err));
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

    result = errors == case_errors ? "PASS" : $sformatf("FAIL (%0d errors)", errors - case_errors);
    results.push_back({pad(case_name, 22), " ", result});
    note($sformatf("case %s: %s", case_name, result));
  endtask

  // A regulator that never brings VDD_S up: RAMP times out exactly one unit after entry. A
  // second visit with no limit takes a limit written at or below the units elapsed only from
  // the next visit, and one written above them at once. A power-up asked for meanwhile waits for
  // the cause bit, and starts in the first cycle after software clears it.
  task automatic case_ramp_timeout();
    int entry;
    int leave;
    int cleared;

    if (start_case("ramp_timeout", "VDD_S never rises, RAMP times out, then the cause is cleared")) begin
      rise_stuck = 1'b1;
      reg_write(POWER_ADDR, power_value(1'b1, OFF));
      wait_state(RAMP, 100, case_name, entry);
      at_cycle(entry + RAMP_UNIT - 1);
      if (state_now != RAMP || probe.status[3] !== 1'b0)
        fail($sformatf("state %0d, ramp_timeout %b one cycle before the time-out", state_now, probe.status[3]));
      at_cycle(entry + RAMP_UNIT);
      if (state_now != DISCHARGE || probe.status[3] !== 1'b1 || probe.power_on !== 1'b0 || pwr_vdds_en !== 1'b0)
        fail($sformatf("%0d cycles into RAMP: state %0d, ramp_timeout %b, POWER.on %b, pwr_vdds_en %b", RAMP_UNIT,
                       state_now, probe.status[3], probe.power_on, pwr_vdds_en));
      note($sformatf("RAMP entered in cycle %0d, timed out after %0d cycles", entry, RAMP_UNIT));
      check_lost("after the time-out", 5'b01000);

      // A power-up waits for the cause bit
      reg_write(POWER_ADDR, {16'd0, 16'd1});
      cycles(200);
      if (state_now != OFF || probe.power_on !== 1'b1)
        fail($sformatf("state %0d, POWER.on %b while STATUS.ramp_timeout is set", state_now, probe.power_on));

      // A limit at or below the units elapsed waits for the next visit
      fork
        reg_write(STATUS_ADDR, 32'h8);
        begin
          do
            @(middle);
          while (probe.status[3] !== 1'b0);
          cleared = half;
        end
      join
      wait_state(RAMP, 10, "after the clear", entry);
      if (entry != cleared + 1)
        fail($sformatf("cause bit read 0 from cycle %0d, RAMP entered in cycle %0d", cleared, entry));
      at_cycle(entry + RAMP_UNIT * 3 / 2);
      reg_write(POWER_ADDR, {16'h0001, 16'd1});
      at_cycle(entry + RAMP_UNIT * 5 / 2);
      if (state_now != RAMP)
        fail($sformatf("a limit of 1 written after 1 unit ended RAMP in the same visit, state %0d", state_now));
      reg_write(POWER_ADDR, {16'h0003, 16'd1});
      at_cycle(entry + 3 * RAMP_UNIT - 1);
      if (state_now != RAMP)
        fail($sformatf("state %0d one cycle before the time-out of a limit of 3", state_now));
      at_cycle(entry + 3 * RAMP_UNIT);
      if (state_now != DISCHARGE || probe.status[3] !== 1'b1)
        fail($sformatf("%0d cycles into RAMP with a limit of 3: state %0d, ramp_timeout %b", 3 * RAMP_UNIT,
                       state_now, probe.status[3]));
      note($sformatf("second visit timed out after 3 units, the limit written in its third unit"));

      // A power-up asked for while blocked starts in the first cycle after the clear
      rise_stuck = 1'b0;
      wait_state(OFF, 100, case_name, leave);
      reg_write(POWER_ADDR, power_value(1'b1, OFF));
      cycles(50);
      if (state_now != OFF || probe.power_on !== 1'b1)
        fail($sformatf("state %0d, POWER.on %b before the clear", state_now, probe.power_on));
      fork
        reg_write(STATUS_ADDR, 32'h1F);
        begin
          do
            @(middle);
          while (probe.status[3] !== 1'b0);
          cleared = half;
        end
      join
      wait_state(RAMP, 10, "after the second clear", entry);
      if (entry != cleared + 1)
        fail($sformatf("cause bit read 0 from cycle %0d, RAMP entered in cycle %0d", cleared, entry));
      note($sformatf("cause bit 0 from cycle %0d, RAMP from cycle %0d", cleared, entry));
      wait_state(ON, 3000, case_name, entry);
      reg_expect(POWER_ADDR, power_value(1'b1, ON), '1, "POWER after the power-up");
      reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after the power-up");
      end_case();
    end
  endtask

  // A low pulse of the pin in ON, shorter than a cycle, with VDD_S in range: a supply loss in
  // full, with the clamps closed from the fall until the sequencer is in ON again
  task automatic case_pulse_in_on(input string name, input bit across);
    int fall;

    if (start_case(name, across ? "a 300 ps low pulse across a clk_core edge in ON"
                                : "a 200 ps low pulse between clk_core edges in ON")) begin
      power_up("power-up");
      cycles(10);
      if (across) begin
        @(posedge clk_core);
        #0.528ns;
        supply_pulse(300ps, fall);
      end
      else begin
        @(posedge clk_core);
        #0.24ns;
        supply_pulse(200ps, fall);
      end
      check_loss(fall, "pulse");
      check_lost(case_name, 5'b00100);
      #(lead_time + 1ns);
      if (vdds_up)
        fail("VDD_S still in range after the discharge");
      clear_status();
      end_case();
    end
  endtask

  // A register read in flight when the pin falls
  task automatic case_access_in_flight();
    logic [31:0] data;
    logic        err;
    int          fall;

    if (start_case("loss_access", "a POWER read in flight when the pin falls in ON")) begin
      power_up("power-up");
      fork
        access(1'b0, POWER_ADDR, '0, data, err);
        begin
          do
            @(middle);
          while (probe.exec !== 1'b1);
          loss_next_cycle(LEAD, fall);
          check_loss(fall, "loss after the read was decided");
        end
      join
      if (err !== 1'b0 || data !== power_value(1'b1, ON))
        fail($sformatf("read in flight gave 0x%08h err %b, expected 0x%08h", data, err, power_value(1'b1, ON)));
      check_lost(case_name, 5'b00100);
      clear_status();
      end_case();
    end
  endtask

  // Work for the lanes reaching the core side in the cycle in which the loss is first seen
  task automatic case_same_cycle();
    logic [31:0] data;
    logic        err;
    int          fall;

    if (start_case("same_cycle_mode", "MODE.shaped = 1 decided in the first cycle with the flag low")) begin
      power_up("power-up");
      access_at_loss(1'b1, MODE_ADDR, 32'h1, data, err, fall);
      if (err !== 1'b1)
        fail("MODE.shaped = 1 accepted");
      check_lost(case_name, 5'b00100);
      reg_expect(MODE_ADDR, 32'h0, '1, "MODE");
      clear_status();
      end_case();
    end

    if (start_case("same_cycle_open", "TBL_CTRL.open = 1 decided in the first cycle with the flag low")) begin
      power_up("power-up");
      access_at_loss(1'b1, TBL_CTRL_ADDR, 32'h1, data, err, fall);
      if (err !== 1'b1)
        fail("TBL_CTRL.open = 1 accepted");
      check_lost(case_name, 5'b00100);
      clear_status();
      end_case();
    end

    if (start_case("same_cycle_data", "a TBL_DATA0 write decided in the first cycle with the flag low")) begin
      power_up("power-up");
      reg_write(TBL_CTRL_ADDR, 32'h1);
      reg_write(TBL_ADDR_ADDR, table_addr(0, 1'b0, 1'b0));
      access_at_loss(1'b1, TBL_DATA_ADDR, 32'h1234_5678, data, err, fall);
      if (err !== 1'b1 || data !== '0)
        fail($sformatf("TBL_DATA0 write gave err %b data 0x%08h", err, data));
      check_lost(case_name, 5'b00100);
      reg_expect(TBL_ADDR_ADDR, table_addr(0, 1'b0, 1'b0), '1, "TBL_ADDR");
      clear_status();
      end_case();
    end

    if (start_case("same_cycle_bist", "a lane BIST start decided in the first cycle with the flag low")) begin
      power_up("power-up");
      access_at_loss(1'b1, BIST_CTRL_ADDR, 32'h0F, data, err, fall);
      if (err !== 1'b1)
        fail("lane BIST start accepted");
      check_lost(case_name, 5'b00110);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1, "BIST_CTRL");
      clear_status();
      end_case();
    end

    if (start_case("same_cycle_power", "POWER.on = 1 decided in the cycle of the loss, which wins")) begin
      power_up("power-up");
      access_at_loss(1'b1, POWER_ADDR, power_value(1'b1, OFF), data, err, fall);
      if (err !== 1'b0)
        fail("POWER write refused");
      check_lost(case_name, 5'b00100);
      clear_status();
      end_case();
    end
  endtask

  // A table access waiting for the lanes when the pin falls ends with reg_err
  task automatic case_table_load();
    logic [31:0] data;
    logic        err;
    int          fall;

    if (start_case("loss_table", "a table load, the pin falling when a slice 7 write reaches the lanes")) begin
      power_up("power-up");
      reg_write(TBL_CTRL_ADDR, 32'h1);
      reg_write(TBL_ADDR_ADDR, table_addr(0, 1'b0, 1'b1));
      for (int slice = 0; slice < 7; slice++)
        reg_write(TBL_DATA_ADDR + 8'(slice), count_words[0][32 * slice +: 32]);
      fork
        access(1'b1, TBL_DATA_ADDR + 8'd7, count_words[0][224 +: 32], data, err);
        begin
          do begin
            @(posedge clk_core);
            #0.1ns;
          end while (probe.table_request !== 1'b1);
          #0.1ns;
          supply_loss(LEAD, fall);
          check_loss(fall, "loss with a table access waiting");
        end
      join
      if (err !== 1'b1 || data !== '0)
        fail($sformatf("table access in progress gave err %b data 0x%08h, expected reg_err", err, data));
      check_lost(case_name, 5'b00100);
      reg_expect(TBL_ADDR_ADDR, table_addr(0, 1'b0, 1'b1), '1, "TBL_ADDR not stepped");
      reg_refused(1'b1, TBL_DATA_ADDR, 32'h0, "TBL_DATA0 after the loss");
      reg_refused(1'b1, TBL_CTRL_ADDR, 32'h1, "TBL_CTRL.open = 1 after the loss");
      clear_status();
      end_case();
    end
  endtask

  // Lane BIST and a loss: a lane run that had ended is not marked and reads 0 with the lanes
  // off; one cut off reads all ones and fails, while the sign buffer's run goes on to its end
  task automatic case_bist();
    int          start;
    int          sign_cycles;
    int          end_cycle;
    int          fall;

    if (start_case("bist_kept", "a lane BIST that ended before the fall is not marked as failed")) begin
      power_up("power-up");
      reg_write(BIST_CTRL_ADDR, 32'h0F);
      reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h1, 2000, "lane BIST end");
      for (int lane = 0; lane < 4; lane++)
        reg_expect(BIST_LANE_ADDR + 8'(lane), 32'h0000_FFFF, '1, $sformatf("BIST_LANE%0d before the loss", lane));
      loss_next_cycle(LEAD, fall);
      check_loss(fall, "loss after the lane BIST");
      check_lost(case_name, 5'b00100);
      for (int lane = 0; lane < 4; lane++)
        reg_expect(BIST_LANE_ADDR + 8'(lane), 32'h0000_0000, '1, $sformatf("BIST_LANE%0d after the loss", lane));
      tap_expect(5'b10000, "TAP after a lane run that ended");
      clear_status();
      end_case();
    end

    if (start_case("loss_bist", "a loss 300 cycles into a BIST of the lanes and the sign buffer")) begin
      power_up("power-up");

      // Time the sign buffer's run alone
      fork
        reg_write(BIST_CTRL_ADDR, 32'h10);
        begin
          do
            @(middle);
          while (probe.bist_busy !== 1'b1);
          start = half;
          do
            @(middle);
          while (probe.bist_busy !== 1'b0);
          sign_cycles = half - start;
        end
      join
      reg_expect(BIST_SIGN_ADDR, 32'h7, '1, "BIST_SIGN alone");
      note($sformatf("sign buffer BIST alone busy for %0d cycles", sign_cycles));

      fork
        reg_write(BIST_CTRL_ADDR, 32'h1F);
        begin
          do
            @(middle);
          while (probe.bist_busy !== 1'b1);
          start = half;
          at_cycle(start + 300);
          loss_next_cycle(LEAD, fall);
          check_loss(fall, "loss during BIST");
          if (probe.bist_busy !== 1'b1)
            fail("BIST_CTRL.busy fell before the sign buffer's run ended");
          do
            @(middle);
          while (probe.bist_busy !== 1'b0);
          end_cycle = half;
        end
      join
      if (end_cycle - start != sign_cycles)
        fail($sformatf("busy for %0d cycles, the sign buffer's run alone %0d", end_cycle - start, sign_cycles));
      check_lost(case_name, 5'b00100);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1, "BIST_CTRL after the run");
      reg_expect(BIST_SIGN_ADDR, 32'h7, '1, "BIST_SIGN after the run");
      for (int lane = 0; lane < 4; lane++)
        reg_expect(BIST_LANE_ADDR + 8'(lane), '1, '1, $sformatf("BIST_LANE%0d of a run cut off", lane));
      tap_expect(5'b11000, "TAP after the run cut off");
      clear_status();
      end_case();
    end
  endtask

  // Resets during a fault and in the cycle in which it is seen
  task automatic case_resets();
    logic [7:0]  capture;
    int          fall;
    int          entry;
    int          asserted;
    int          released;
    int          off;

    // rst_n while DISCHARGE waits for a slow fall after a pulse
    if (start_case("rst_during_fault", "rst_n while DISCHARGE waits for the fall after a pulse")) begin
      power_up("power-up");
      fall_time = 2us;
      @(posedge clk_core);
      #0.24ns;
      supply_pulse(200ps, fall);
      check_loss(fall, "pulse");
      cycles(20);
      rst_n = 1'b0;
      #50ps;
      if (probe.status !== 5'd0 || probe.power_on !== 1'b0 || probe.state !== 4'(DISCHARGE) || pwr_vdds_en !== 1'b0)
        fail($sformatf("during rst_n: STATUS %b, POWER.on %b, state %0d, pwr_vdds_en %b", probe.status,
                       probe.power_on, probe.state, pwr_vdds_en));
      cycles(10);
      rst_n = 1'b1;
      cycles(100);
      if (state_now != DISCHARGE || pwr_vdds_good !== 1'b1)
        fail($sformatf("state %0d with the pin %b before the fall", state_now, pwr_vdds_good));
      wait (pwr_vdds_good === 1'b0);
      fall = half;
      wait_state(OFF, 100, "after the slow fall", entry);
      if (entry > fall + 4)
        fail($sformatf("pin fell in cycle %0d, OFF only from cycle %0d", fall, entry));
      reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after rst_n");
      reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after rst_n");
      fall_time = FALL_TIME;
      end_case();
    end

    // rst_n in the cycle in which the loss is seen: no cause bit
    if (start_case("rst_same_cycle", "rst_n asserted in the cycle in which the loss is first seen")) begin
      power_up("power-up");
      loss_next_cycle(LEAD, fall);
      at_cycle(fall + 2);
      rst_n = 1'b0;
      asserted = half;
      #50ps;
      if (state_now != ON || probe.status !== 5'd0)
        fail($sformatf("state %0d, STATUS %b at rst_n", state_now, probe.status));
      cycles(2);
      rst_n = 1'b1;
      released = half;
      wait_state(OFF, 100, case_name, off);

      // The reset and the flag each pass a two-stage synchronizer
      if (off > released + 5)
        fail($sformatf("rst_n released in cycle %0d with the pin low, OFF only from cycle %0d", released, off));
      note($sformatf("rst_n from cycle %0d to %0d, OFF from cycle %0d", asserted, released, off));
      reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after the reset");
      reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after the reset");
      reg_write(POWER_ADDR, power_value(1'b0, OFF));
      end_case();
    end

    // cfg_rst_n during a fault ends an access without an acknowledge
    if (start_case("cfg_rst_during_fault", "cfg_rst_n on an access in flight during a fault")) begin
      power_up("power-up");
      loss_next_cycle(LEAD, fall);
      check_loss(fall, "loss");
      @(negedge cfg_clk);
      reg_we = 1'b0;
      reg_addr = STATUS_ADDR;
      reg_req = 1'b1;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (3)
        @(negedge cfg_clk);
      reg_req = 1'b0;
      repeat (2)
        @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      fork
        begin
          repeat (30) begin
            @(negedge cfg_clk);
            if (reg_ack !== 1'b0)
              fail("acknowledge for an access ended by cfg_rst_n");
          end
        end
      join
      check_lost(case_name, 5'b00100);
      clear_status();
      end_case();
    end

    if (start_case("cfg_rst_same_cycle", "cfg_rst_n asserted in the cycle in which the loss is first seen")) begin
      power_up("power-up");
      loss_next_cycle(LEAD, fall);
      fork
        check_loss(fall, "loss");
        begin
          at_cycle(fall + 2);
          cfg_rst_n = 1'b0;
          #10ns;
          cfg_rst_n = 1'b1;
        end
      join
      check_lost(case_name, 5'b00100);
      clear_status();
      end_case();
    end

    // trst_n during a fault: a lane BIST started by the TAP still ends as failed
    if (start_case("trst_during_fault", "trst_n during a fault that cut off a lane BIST started by the TAP")) begin
      power_up("power-up");
      tap_reset();
      tap_mbist(8'h2F, capture);
      do
        @(middle);
      while (probe.bist_busy !== 1'b1);
      cycles(100);
      loss_next_cycle(LEAD, fall);
      fork
        check_loss(fall, "loss");
        begin
          at_cycle(fall + 5);
          trst_n = 1'b0;
          #20ns;
          trst_n = 1'b1;
        end
      join
      check_lost(case_name, 5'b00100);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1, "BIST_CTRL");
      for (int lane = 0; lane < 4; lane++)
        reg_expect(BIST_LANE_ADDR + 8'(lane), '1, '1, $sformatf("BIST_LANE%0d", lane));
      tap_reset();
      tap_expect(5'b11000, "TAP after trst_n");
      clear_status();
      end_case();
    end

    if (start_case("trst_same_cycle", "trst_n asserted in the cycle in which the loss is first seen")) begin
      power_up("power-up");
      tap_mbist(8'h2F, capture);
      do
        @(middle);
      while (probe.bist_busy !== 1'b1);
      cycles(100);
      loss_next_cycle(LEAD, fall);
      fork
        check_loss(fall, "loss");
        begin
          at_cycle(fall + 2);
          trst_n = 1'b0;
          #20ns;
          trst_n = 1'b1;
        end
      join
      check_lost(case_name, 5'b00100);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1, "BIST_CTRL");
      for (int lane = 0; lane < 4; lane++)
        reg_expect(BIST_LANE_ADDR + 8'(lane), '1, '1, $sformatf("BIST_LANE%0d", lane));
      tap_reset();
      tap_expect(5'b11000, "TAP after trst_n");
      clear_status();
      end_case();
    end
  endtask

  // A regulator that never lets VDD_S fall: DISCHARGE times out one unit after entry and still
  // waits for the pin. A power-up asked for meanwhile runs once the pin falls.
  task automatic case_never_falls();
    int entry;

    if (start_case("discharge_timeout", "VDD_S never falls after a power-down, then falls")) begin
      power_up("power-up");
      fall_stuck = 1'b1;
      reg_write(POWER_ADDR, power_value(1'b0, ON));
      wait_state(DISCHARGE, 200, case_name, entry);
      reg_write(POWER_ADDR, power_value(1'b1, OFF));
      at_cycle(entry + DISCHARGE_UNIT - 1);
      if (state_now != DISCHARGE || probe.status[4] !== 1'b0)
        fail($sformatf("state %0d, discharge_timeout %b one cycle before the time-out", state_now, probe.status[4]));
      at_cycle(entry + DISCHARGE_UNIT);
      if (state_now != DISCHARGE || probe.status[4] !== 1'b1 || pwr_vdds_en !== 1'b0)
        fail($sformatf("%0d cycles into DISCHARGE: state %0d, discharge_timeout %b, pwr_vdds_en %b",
                       DISCHARGE_UNIT, state_now, probe.status[4], pwr_vdds_en));
      note($sformatf("DISCHARGE entered in cycle %0d, timed out after %0d cycles", entry, DISCHARGE_UNIT));
      cycles(500);
      if (state_now != DISCHARGE || pwr_vdds_en !== 1'b0)
        fail($sformatf("state %0d, pwr_vdds_en %b with the pin left high", state_now, pwr_vdds_en));
      reg_expect(STATUS_ADDR, 32'h10, '1, "STATUS after the time-out");
      fall_stuck = 1'b0;
      wait_state(OFF, 1000, "after the fall", entry);
      wait_state(ON, 3000, "power-up asked for in DISCHARGE", entry);
      reg_expect(STATUS_ADDR, 32'h10, '1, "STATUS in ON");
      clear_status();
      end_case();
    end
  endtask

  // A core reset with the lanes on, then a discharge slower than the time-out, written within
  // the reset's first unit, and a power-up that completes
  task automatic case_reset_slow_fall();
    int fall;
    int asserted;
    int released;
    int timeout_cycle;
    int entry;

    if (start_case("reset_slow_fall", "rst_n with the lanes on, a 60 us discharge, then a power-up")) begin
      power_up("power-up");
      fall_time = 60us;
      cycles(3);
      rst_n = 1'b0;
      asserted = half;
      cycles(10);
      rst_n = 1'b1;
      released = half;
      reg_expect(POWER_ADDR, POWER_RESET | (DISCHARGE << 4), '1, "POWER after rst_n");
      reg_write(POWER_ADDR, power_value(1'b0, OFF));
      do
        @(middle);
      while (probe.status[4] !== 1'b1 && half - asserted < 2 * DISCHARGE_UNIT);
      timeout_cycle = half;

      // Take the entry from either end of the reset, whose release passes a two-stage synchronizer
      if (timeout_cycle < asserted + DISCHARGE_UNIT || timeout_cycle > released + DISCHARGE_UNIT + 2)
        fail($sformatf("DISCHARGE time-out in cycle %0d, reset from cycle %0d to %0d", timeout_cycle, asserted,
                       released));
      note($sformatf("time-out %0d cycles after rst_n fell, %0d after it rose", timeout_cycle - asserted,
                     timeout_cycle - released));
      if (state_now != DISCHARGE || pwr_vdds_good !== 1'b1)
        fail($sformatf("state %0d with the pin %b at the time-out", state_now, pwr_vdds_good));
      wait (pwr_vdds_good === 1'b0);
      fall = half;
      wait_state(OFF, 100, "after the slow fall", entry);
      if (entry > fall + 4)
        fail($sformatf("pin fell in cycle %0d, OFF only from cycle %0d", fall, entry));
      reg_expect(STATUS_ADDR, 32'h10, '1, "STATUS after the slow fall");
      fall_time = FALL_TIME;
      power_up("power-up after the slow fall");
      clear_status();
      end_case();
    end
  endtask

  // Low pulses in DISCHARGE, OFF and RAMP are no fault
  task automatic case_pulses_no_fault();
    int entry;
    int fall;
    int rise;

    if (start_case("pulse_discharge", "a low pulse in DISCHARGE with the pin left high is the fall it waits for")) begin
      power_up("power-up");
      fall_stuck = 1'b1;
      power_down_to(DISCHARGE, "power-down");
      cycles(20);
      @(posedge clk_core);
      #0.24ns;
      supply_pulse(200ps, fall);
      at_cycle(fall + 2);
      if (state_now != DISCHARGE)
        fail($sformatf("state %0d when the pulse is seen", state_now));
      at_cycle(fall + 3);
      if (state_now != OFF || probe.status !== 5'd0)
        fail($sformatf("state %0d, STATUS %b after the pulse", state_now, probe.status));
      end_case();
    end

    if (start_case("pulse_off", "a low pulse in OFF with the pin left high")) begin

      // Reach OFF with the pin high: a power-down whose supply never falls, then a fall of the
      // pin longer than any wait in DISCHARGE
      if (!(regulator_on && fall_stuck && state_now inside {OFF, DISCHARGE})) begin
        power_up("power-up");
        fall_stuck = 1'b1;
        power_down_to(DISCHARGE, "power-down");
      end
      if (state_now != OFF) begin
        pwr_vdds_good = 1'b0;
        cycles(80);
        pwr_vdds_good = 1'b1;
        note($sformatf("state %0d after an 80-cycle fall", state_now));
      end
      cycles(10);
      @(posedge clk_core);
      #0.24ns;
      supply_pulse(200ps, fall);
      cycles(20);
      if (state_now != OFF || probe.status !== 5'd0 || pwr_vdds_en !== 1'b0)
        fail($sformatf("state %0d, STATUS %b, pwr_vdds_en %b after the pulse", state_now, probe.status,
                       pwr_vdds_en));
      end_case();
    end
    fall_stuck = 1'b0;
    wait (vdds_up == 1'b0);

    // The pin rises and falls for 150 ps within one cycle before the synchronizer samples it
    if (start_case("pulse_ramp", "a low pulse in RAMP delays the exit")) begin
      rise_stuck = 1'b1;
      reg_write(POWER_ADDR, power_value(1'b1, OFF));
      wait_state(RAMP, 300, case_name, entry);
      cycles(20);
      @(posedge clk_core);
      #0.1ns;
      rise = cycle;
      supply_rise();
      #0.1ns;
      supply_pulse(150ps, fall);
      rise_stuck = 1'b0;
      wait_state(SETTLE, 20, case_name, entry);
      if (entry <= rise + 3)
        fail($sformatf("SETTLE from cycle %0d, the pin rose and pulsed in cycle %0d", entry, rise));
      note($sformatf("pin rose and pulsed in cycle %0d, SETTLE from cycle %0d", rise, entry));
      wait_state(ON, 200, case_name, entry);
      if (probe.status !== 5'd0)
        fail($sformatf("STATUS %b after the pulse in RAMP", probe.status));
      end_case();
    end
  endtask

  // A loss in ON with shaped traffic, VDD_S leaving its range exactly the minimum lead after
  // the pin; then the recovery as the interface gives it
  task automatic case_traffic();
    int    length;
    int    cut;
    int    loss;
    int    fall;
    int    drops;

    if (start_case("loss_traffic", "shaped_random with the pin falling in beat 1000 and VDD_S out of range 5 ns later")) begin
      power_up("power-up");
      load_tables("load");
      set_mode(1'b1);
      length = read_case("shaped_random");
      cut = length;
      loss = LOSS_BEAT;
      read_loss_case("shaped_random_loss", length);
      fork
        run_traffic(cut, length);
        begin
          wait (beat_now == loss);
          #50ps;
          supply_loss(LEAD_MIN, fall);
          if (fall != traffic_start + loss)
            fail($sformatf("pin fell in cycle %0d, west beat %0d is in cycle %0d", fall, loss, traffic_start + loss));
          check_loss(fall, "loss with traffic");
        end
      join
      compare_traffic("shaped_random_loss", cut, length, loss);
      check_lost(case_name, 5'b00100);
      drops = drops_expected(cut, loss);
      reg_expect(DROPS_ADDR, drops, 32'hFFFF, "DROPS");
      reg_expect(MODE_ADDR, 32'h0, 32'h7, "MODE after the drain");
      end_case();
    end

    if (start_case("recovery", "clear, power up, BIST, reload, shaped traffic")) begin
      if (!selected("loss_traffic")) begin
        power_up("power-up");
        loss_next_cycle(LEAD, fall);
        check_loss(fall, "loss before the recovery");
      end
      reg_wait(POWER_ADDR, 32'h0, 32'hF0, 100, "state 0");
      reg_write(STATUS_ADDR, 32'h1F);
      reg_write(BOUND_ADDR, '1);
      reg_write(PARITY_ADDR, '1);
      reg_write(DROPS_ADDR, '0);
      reg_write(POWER_ADDR, power_value(1'b1, OFF));
      reg_wait(POWER_ADDR, 32'h100, 32'h100, 100, "POWER.lanes_on");
      reg_write(BIST_CTRL_ADDR, 32'h1F);
      reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h1, 2000, "BIST end");
      reg_expect(BIST_SIGN_ADDR, 32'h7, '1, "BIST_SIGN");
      for (int lane = 0; lane < 4; lane++)
        reg_expect(BIST_LANE_ADDR + 8'(lane), 32'h0000_FFFF, '1, $sformatf("BIST_LANE%0d", lane));
      tap_expect(5'b10000, "TAP after the recovery's BIST");
      load_tables("reload");
      set_mode(1'b1);
      length = read_case("shaped_extreme");
      run_traffic(length, length);
      compare_traffic("shaped_extreme", length, length, -1);
      reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after the traffic");
      reg_expect(DROPS_ADDR, 32'h0, 32'hFFFF, "DROPS after the traffic");
      reg_expect(BOUND_ADDR, 32'h0, '1, "BOUND_ERR after the traffic");
      reg_expect(PARITY_ADDR, 32'h0, '1, "PARITY_ERR after the traffic");
      set_mode(1'b0);
      power_down("power-down");
      end_case();
    end
  endtask

  initial begin
    int    entry;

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
    note("resets released, checking every cycle");
    wait_state(OFF, 100, "after reset", entry);
    reg_expect(ID_ADDR, CHIP_ID, '1, "ID after reset");
    reg_expect(POWER_ADDR, POWER_RESET, '1, "POWER after reset");
    reg_expect(STATUS_ADDR, 32'h0, '1, "STATUS after reset");
    tap_reset();
    reg_write(POWER_ADDR, power_value(1'b0, OFF));

    case_ramp_timeout();
    case_pulse_in_on("pulse_between", 1'b0);
    case_pulse_in_on("pulse_across", 1'b1);

    if (start_case("loss_settle", "a loss 20 cycles into SETTLE")) begin
      loss_in_state(SETTLE, 20, 1'b1);
      end_case();
    end
    if (start_case("loss_clock", "a loss 5 cycles into CLOCK")) begin
      loss_in_state(CLOCK, 5, 1'b1);
      end_case();
    end
    if (start_case("loss_release", "a loss 2 cycles into RELEASE")) begin
      loss_in_state(RELEASE, 2, 1'b1);
      end_case();
    end
    if (start_case("loss_isolate", "a loss in the second cycle of ISOLATE")) begin
      power_up("power-up");
      loss_in_state(ISOLATE, 1, 1'b0);
      end_case();
    end
    if (start_case("loss_reset", "a loss 5 cycles into RESET")) begin
      power_up("power-up");
      loss_in_state(RESET, 5, 1'b0);
      end_case();
    end
    if (start_case("loss_stop", "a loss in the second cycle of STOP")) begin
      power_up("power-up");
      loss_in_state(STOP, 1, 1'b0);
      end_case();
    end

    case_access_in_flight();
    case_same_cycle();
    case_table_load();
    case_bist();
    case_resets();
    case_pulses_no_fault();
    case_never_falls();
    case_reset_slow_fall();
    case_traffic();

    checking = 1'b0;
    $display("power-fault: %0d cycles checked, %0d with unknown spine registers, VDD_S left its range %0d times",
             checked_cycles, unknown_cycles, downs);
    coverage_summary();
    if (start_case("discharge_exit", "DISCHARGE leaves when the flag is seen low")) begin
      if (late_visits != 0)
        fail($sformatf("DISCHARGE stayed after the flag was seen low in %0d visits, %0d cycles in all, up to %0d in one",
                       late_visits, late_cycles, late_worst));
      end_case();
    end
    foreach (results[index])
      $display("power-fault: result %s", results[index]);
    if (errors == 0)
      $display("power-fault: PASS");
    else begin
      $display("power-fault: FAIL (%0d errors)", errors);
      $error("power-fault failed");
    end
    $finish;
  end

  initial begin
    int limit_us;

    limit_us = 1000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1us);
    $display("power-fault: FAIL time-out after %0d us", limit_us);
    $fatal(1, "power-fault timed out");
  end

endmodule
