// Lane power sequencer

module ess_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       test_rst_n,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,

  input  logic       power_on,
  input  logic       fault_block,
  input  logic [7:0] ramp_limit,
  input  logic [7:0] discharge_limit,
  input  logic       pwr_vdds_good,
  output logic       pwr_vdds_en,
  output logic       isolate,
  output logic [3:0] lane_rst_n,
  output logic [3:0] lane_clock_en,
  output logic [3:0] state,
  output logic       lanes_on,
  output logic       lanes_ready,
  output logic       supply_lost,
  output logic       ramp_timeout,
  output logic       discharge_timeout
);

  localparam logic [3:0] OFF       = 4'd0;
  localparam logic [3:0] RAMP      = 4'd1;
  localparam logic [3:0] SETTLE    = 4'd2;
  localparam logic [3:0] CLOCK     = 4'd3;
  localparam logic [3:0] RELEASE   = 4'd4;
  localparam logic [3:0] ON        = 4'd5;
  localparam logic [3:0] ISOLATE   = 4'd6;
  localparam logic [3:0] RESET     = 4'd7;
  localparam logic [3:0] STOP      = 4'd8;
  localparam logic [3:0] DISCHARGE = 4'd9;

  logic       vdds_good;
  logic       sync_scan_out;
  logic [5:0] count;
  logic [3:0] next_state;
  logic [5:0] next_count;
  logic       count_done;
  logic       enable_reg;
  logic       isolate_reg;
  logic [3:0] lane_reset_reg;
  logic [3:0] lane_clock_reg;
  logic       loss_hold;
  logic       loss_set_n;
  logic       sync_in;
  logic [15:0] timer;
  logic [7:0] elapsed;
  logic       timed_state;
  logic       unit_end;
  logic       limit_reached;
  logic       ramp_expired;
  logic       supply_state;

  // Hold a fall of the supply flag, however short, until the sequencer holds isolation itself.
  // The flag sets the hold asynchronously outside test mode. The hold has no reset: a core reset
  // sets isolate_reg, which clears the hold at the next clock edge while the reset synchronizer
  // still holds the core in reset.
  assign loss_set_n = pwr_vdds_good | test_mode;

  always_ff @(posedge clk or negedge loss_set_n)
    if (!loss_set_n)
      loss_hold <= 1'b1;
    else if (scan_en)
      loss_hold <= lanes_on;
    else
      loss_hold <= loss_hold & !isolate_reg;

  // Synchronize the supply flag, held low while a fall is held; start high so that a stale flag
  // must first be seen low
  assign sync_in = pwr_vdds_good & !loss_hold;

  ess_sync #(.RESET_VALUE(1'b1)) u_vdds_good_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (sync_scan_out),
    .d        (sync_in),
    .q        (vdds_good)
  );

  // Time RAMP in units of 2^14 cycles and DISCHARGE in units of 2^16 cycles. A limit of 0 sets
  // no time-out. The elapsed units saturate, so each visit reports at most once.
  assign timed_state = state == RAMP || state == DISCHARGE;
  assign unit_end = state == RAMP ? timer[13:0] == 14'h3FFF : timer == 16'hFFFF;
  assign limit_reached = timed_state && unit_end && elapsed != 8'hFF
                         && elapsed + 8'd1 == (state == RAMP ? ramp_limit : discharge_limit);
  assign ramp_expired = state == RAMP && limit_reached;

  // The supply must stay up from SETTLE to STOP
  assign supply_state = state inside {SETTLE, CLOCK, RELEASE, ON, ISOLATE, RESET, STOP};

  // Step one state at a time
  assign count_done = count == 6'd0;

  always_comb begin
    next_state = state;
    next_count = count_done ? 6'd0 : count - 6'd1;
    case (state)
      OFF:       if (power_on && !fault_block) next_state = RAMP;
      RAMP:      if (vdds_good) next_state = SETTLE;
                 else if (ramp_expired) next_state = DISCHARGE;
      SETTLE:    if (count_done) next_state = CLOCK;
      CLOCK:     if (count_done) next_state = RELEASE;
      RELEASE:   if (count_done) next_state = ON;
      ON:        if (!power_on) next_state = ISOLATE;
      ISOLATE:   if (count_done) next_state = RESET;
      RESET:     if (count_done) next_state = STOP;
      STOP:      if (count_done) next_state = DISCHARGE;
      DISCHARGE: if (count_done && !vdds_good) next_state = OFF;
      default:   next_state = DISCHARGE;
    endcase

    // A supply lost from SETTLE to STOP ends the sequence at once
    if (supply_state && !vdds_good)
      next_state = DISCHARGE;

    // Load the dwell count on entry: a state of N cycles loads N - 1
    if (next_state != state) begin
      case (next_state)
        SETTLE:  next_count = 6'd63;
        CLOCK:   next_count = 6'd15;
        RELEASE: next_count = 6'd7;
        ISOLATE: next_count = 6'd3;
        RESET:   next_count = 6'd15;
        STOP:    next_count = 6'd3;
        DISCHARGE: next_count = 6'd7;
        default: next_count = 6'd0;
      endcase
    end
  end

  // Register the outputs of the next state, one reset and one clock enable per lane
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= DISCHARGE;
      count <= 6'd0;
      enable_reg <= 1'b0;
      isolate_reg <= 1'b1;
      lane_reset_reg <= 4'hF;
      lane_clock_reg <= 4'h0;
      lanes_on <= 1'b0;
      timer <= 16'd0;
      elapsed <= 8'd0;
    end
    else if (scan_en) begin
      {state, count, enable_reg, isolate_reg, lane_reset_reg, lane_clock_reg, lanes_on} <=
        {state[2:0], count, enable_reg, isolate_reg, lane_reset_reg, lane_clock_reg, loss_hold,
         timer[15]};
      {timer, elapsed} <= {timer[14:0], elapsed, sync_scan_out};
    end
    else begin
      state <= next_state;
      count <= next_count;
      enable_reg <= next_state inside {RAMP, SETTLE, CLOCK, RELEASE, ON, ISOLATE, RESET, STOP};
      isolate_reg <= next_state != ON;
      lane_reset_reg <= {4{!(next_state inside {RELEASE, ON, ISOLATE})}};
      lane_clock_reg <= {4{next_state inside {CLOCK, RELEASE, ON, ISOLATE, RESET}}};
      lanes_on <= next_state == ON;
      if (next_state != state || !timed_state) begin
        timer <= 16'd0;
        elapsed <= 8'd0;
      end
      else begin
        timer <= timer + 16'd1;
        if (unit_end && elapsed != 8'hFF)
          elapsed <= elapsed + 8'd1;
      end
    end

  assign scan_out = state[3];

  // Admit work for the lanes only in ON with the supply flag seen high; this falls in the cycle
  // in which the flag is first seen low, one cycle before lanes_on
  assign lanes_ready = lanes_on & vdds_good;

  // Report each fault for one cycle
  assign supply_lost = supply_state && !vdds_good;
  assign ramp_timeout = ramp_expired && !vdds_good;
  assign discharge_timeout = state == DISCHARGE && limit_reached && vdds_good;

  // Hold the supply on in test mode. Isolation follows the supply pin in test mode; otherwise
  // the pin and its held fall close the clamps at once, and only the sequencer opens them.
  assign pwr_vdds_en = test_mode | enable_reg;
  assign isolate = test_mode ? !pwr_vdds_good : isolate_reg | loss_hold | !pwr_vdds_good;

  // Lane resets follow rst_n in test mode
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    ess_test_mux u_reset_select (
      .functional (~lane_reset_reg[lane]),
      .test       (test_rst_n),
      .test_mode  (test_mode),
      .selected   (lane_rst_n[lane])
    );
  end
  assign lane_clock_en = lane_clock_reg;

endmodule
