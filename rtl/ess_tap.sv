// Test access port

module ess_tap (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic [4:0] bist_status,
  output logic       bist_toggle,
  output logic [4:0] bist_mask
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST  = 4'b1000;
  localparam logic [31:0] IDCODE    = 32'h1E55_0001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [4:0]  status_sync;
  logic        serial_out;
  logic        mbist_rst_n;

  // Synchronize the BIST status from clk_core; these flops stay out of the scan chains
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_status_sync
    logic unused_scan_out;

    ess_sync u_sync (
      .clk      (tck),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .scan_in  (1'b0),
      .scan_out (unused_scan_out),
      .d        (bist_status[bit_index]),
      .q        (status_sync[bit_index])
    );
  end

  // Step the controller
  always_comb
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase

  always_ff @(posedge tck or negedge rst_n)
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;

  // Capture and shift the instruction register
  always_ff @(posedge tck or negedge rst_n)
    if (!rst_n)
      ir_shift <= IR_IDCODE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_IDCODE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};

  // Capture and shift the selected data register
  always_ff @(posedge tck or negedge rst_n)
    if (!rst_n)
      dr_shift <= 32'd0;
    else if (state == CAPTURE_DR)
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE;
        IR_MBIST:  dr_shift <= {27'd0, status_sync};
        default:   dr_shift <= 32'd0;
      endcase
    else if (state == SHIFT_DR)
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST:  dr_shift <= {24'd0, tdi, dr_shift[7:1]};
        default:   dr_shift <= {31'd0, tdi};
      endcase

  // Update the instruction on the falling edge
  always_ff @(negedge tck or negedge rst_n)
    if (!rst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;

  // Release the core reset on the rising tck edge, half a cycle ahead of the MBIST register.
  // These two flops are the TAP's own and stay out of the scan chains.
  ess_reset_sync u_core_rst_sync (
    .clk        (tck),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (),
    .rst_sync_n (mbist_rst_n)
  );

  // Update the MBIST register on the falling edge. The start toggle and mask are reset with the
  // core, not by trst_n, so that a TAP reset never looks like a start on the clk_core side.
  always_ff @(negedge tck or negedge mbist_rst_n)
    if (!mbist_rst_n) begin
      bist_toggle <= 1'b0;
      bist_mask <= 5'd0;
    end
    else if (state == UPDATE_DR && ir == IR_MBIST) begin
      bist_mask <= dr_shift[4:0];
      if (dr_shift[5])
        bist_toggle <= !bist_toggle;
    end

  // Drive tdo from the falling edge
  always_comb
    if (state == SHIFT_IR)
      serial_out = ir_shift[0];
    else if (state == SHIFT_DR)
      serial_out = dr_shift[0];
    else
      serial_out = 1'b0;

  always_ff @(negedge tck or negedge rst_n)
    if (!rst_n)
      tdo <= 1'b0;
    else
      tdo <= serial_out;

endmodule
