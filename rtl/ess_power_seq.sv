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
  input  logic       pwr_vdds_good,
  output logic       pwr_vdds_en,
  output logic       isolate,
  output logic [3:0] lane_rst_n,
  output logic [3:0] lane_clock_en,
  output logic [3:0] state,
  output logic       lanes_on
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

  // Synchronize the supply flag; start high so that a stale flag must first be seen low
  ess_sync #(.RESET_VALUE(1'b1)) u_vdds_good_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (sync_scan_out),
    .d        (pwr_vdds_good),
    .q        (vdds_good)
  );

  // Step one state at a time
  assign count_done = count == 6'd0;

  always_comb begin
    next_state = state;
    next_count = count - 6'd1;
    case (state)
      OFF:       if (power_on) next_state = RAMP;
      RAMP:      if (vdds_good) next_state = SETTLE;
      SETTLE:    if (count_done) next_state = CLOCK;
      CLOCK:     if (count_done) next_state = RELEASE;
      RELEASE:   if (count_done) next_state = ON;
      ON:        if (!power_on) next_state = ISOLATE;
      ISOLATE:   if (count_done) next_state = RESET;
      RESET:     if (count_done) next_state = STOP;
      STOP:      if (count_done) next_state = DISCHARGE;
      DISCHARGE: if (!vdds_good) next_state = OFF;
      default:   next_state = DISCHARGE;
    endcase

    // Load the dwell count on entry: a state of N cycles loads N - 1
    if (next_state != state) begin
      case (next_state)
        SETTLE:  next_count = 6'd63;
        CLOCK:   next_count = 6'd15;
        RELEASE: next_count = 6'd7;
        ISOLATE: next_count = 6'd3;
        RESET:   next_count = 6'd15;
        STOP:    next_count = 6'd3;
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
    end
    else if (scan_en) begin
      {state, count, enable_reg, isolate_reg, lane_reset_reg, lane_clock_reg, lanes_on} <=
        {state[2:0], count, enable_reg, isolate_reg, lane_reset_reg, lane_clock_reg, lanes_on,
         sync_scan_out};
    end
    else begin
      state <= next_state;
      count <= next_count;
      enable_reg <= next_state inside {RAMP, SETTLE, CLOCK, RELEASE, ON, ISOLATE, RESET, STOP};
      isolate_reg <= next_state != ON;
      lane_reset_reg <= {4{!(next_state inside {RELEASE, ON, ISOLATE})}};
      lane_clock_reg <= {4{next_state inside {CLOCK, RELEASE, ON, ISOLATE, RESET}}};
      lanes_on <= next_state == ON;
    end

  assign scan_out = state[3];

  // Hold the supply on and isolate by the supply pin in test mode
  assign pwr_vdds_en = test_mode | enable_reg;
  assign isolate = test_mode ? !pwr_vdds_good : isolate_reg;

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
