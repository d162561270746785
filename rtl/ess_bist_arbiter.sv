// Memory BIST arbiter

module ess_bist_arbiter
  import ess_pkg::ENGINES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,

  input  logic        reg_start,
  input  logic [4:0]  reg_mask,
  input  logic        reg_exec,
  input  logic        tap_toggle,
  input  logic [4:0]  tap_mask,

  input  logic        mode_shaped,
  input  logic        mode_active,
  input  logic        draining,
  input  logic        tbl_open,
  input  logic        lanes_ready,

  input  logic [3:0]  lane_busy,
  input  logic [63:0] lane_done,
  input  logic [63:0] lane_fail,
  input  logic        sign_busy,
  input  logic [2:0]  sign_fail,
  output logic [3:0]  lane_start,
  output logic        sign_start,
  output logic        sign_pending,

  output logic        busy,
  output logic        owner_reg,
  output logic        owner_tap,
  output logic        reg_refused,
  output logic        refused_event,
  output logic        any_fail,
  output logic        all_done,
  output logic [3:0]  lane_aborted
);

  // done bits of the fitted engines' count and subsequence macros
  localparam logic [7:0]  ENGINE_MASK = 8'((1 << ENGINES) - 1);
  localparam logic [15:0] FITTED = {ENGINE_MASK, ENGINE_MASK};

  logic       tap_toggle_sync;
  logic       sync_scan_out;
  logic       tap_toggle_last;
  logic       tap_pending;
  logic [4:0] pending;
  logic [4:0] seen_busy;
  logic [4:0] last_mask;
  logic [4:0] controller_busy;
  logic       idle_traffic;
  logic       reg_allowed;
  logic       tap_allowed;
  logic       reg_accept;
  logic       tap_evaluate;
  logic       tap_accept;
  logic       tap_refuse;
  logic       next_owner_reg;
  logic       next_owner_tap;
  logic       fail_seen;
  logic [3:0] lane_ended;
  logic [3:0] lane_finished;

  // Bring the TAP's start toggle over from tck
  ess_sync u_tap_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (sync_scan_out),
    .d        (tap_toggle),
    .q        (tap_toggle_sync)
  );

  // Check a start against traffic, the window and power
  assign idle_traffic = !mode_shaped && !mode_active && !draining && !tbl_open && !busy;
  assign reg_allowed = idle_traffic && reg_mask != 5'd0 && (lanes_ready || reg_mask[3:0] == 4'd0);
  assign tap_allowed = idle_traffic && tap_mask != 5'd0 && (lanes_ready || tap_mask[3:0] == 4'd0);
  assign reg_accept = reg_start && reg_allowed;

  // Hold a TAP start over any other register access, and refuse it against a register start
  assign tap_evaluate = tap_pending && (reg_start || !reg_exec);
  assign tap_accept = tap_evaluate && !reg_start && tap_allowed;
  assign tap_refuse = tap_evaluate && !tap_accept;

  // Release ownership when every controller in the mask has risen and fallen busy
  assign controller_busy = {sign_busy, lane_busy};
  assign next_owner_reg = reg_accept || (owner_reg && pending != 5'd0);
  assign next_owner_tap = tap_accept || (owner_tap && pending != 5'd0);

  // Gather the fail bits of the last mask; a lane BIST ended by a supply loss has failed
  always_comb begin
    fail_seen = last_mask[4] && sign_fail != 3'd0;
    for (int lane = 0; lane < 4; lane++)
      if (last_mask[lane] && (lane_fail[16*lane +: 16] != 16'd0 || lane_aborted[lane]))
        fail_seen = 1'b1;
  end

  // A lane's run has ended in full when its busy falls with the done bits of its fitted macros
  // set. The clamps show busy and done at 0 once the supply pin falls, so a run cut off there
  // never counts.
  always_comb
    for (int lane = 0; lane < 4; lane++)
      lane_finished[lane] = pending[lane] && seen_busy[lane] && !controller_busy[lane]
                            && lane_done[16*lane +: 16] == FITTED;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tap_toggle_last <= 1'b0;
      tap_pending <= 1'b0;
      owner_reg <= 1'b0;
      owner_tap <= 1'b0;
      busy <= 1'b0;
      pending <= 5'd0;
      seen_busy <= 5'd0;
      last_mask <= 5'd0;
      lane_start <= 4'd0;
      sign_start <= 1'b0;
      reg_refused <= 1'b0;
      refused_event <= 1'b0;
      any_fail <= 1'b0;
      all_done <= 1'b0;
      lane_ended <= 4'd0;
      lane_aborted <= 4'd0;
    end
    else if (scan_en) begin
      {tap_toggle_last, tap_pending, owner_reg, owner_tap, busy, pending, seen_busy, last_mask,
       lane_start, sign_start, reg_refused, refused_event, any_fail, all_done, lane_ended,
       lane_aborted} <=
        {tap_pending, owner_reg, owner_tap, busy, pending, seen_busy, last_mask,
         lane_start, sign_start, reg_refused, refused_event, any_fail, all_done, lane_ended,
         lane_aborted, sync_scan_out};
    end
    else begin
      tap_toggle_last <= tap_toggle_sync;
      if (tap_toggle_sync != tap_toggle_last)
        tap_pending <= 1'b1;
      else if (tap_evaluate)
        tap_pending <= 1'b0;

      owner_reg <= next_owner_reg;
      owner_tap <= next_owner_tap;
      busy <= next_owner_reg || next_owner_tap;

      lane_start <= 4'd0;
      sign_start <= 1'b0;
      if (reg_accept || tap_accept) begin
        last_mask <= reg_accept ? reg_mask : tap_mask;
        pending <= reg_accept ? reg_mask : tap_mask;
        seen_busy <= 5'd0;
        lane_start <= reg_accept ? reg_mask[3:0] : tap_mask[3:0];
        sign_start <= reg_accept ? reg_mask[4] : tap_mask[4];
        lane_ended <= 4'd0;
        lane_aborted <= 4'd0;
      end
      else if (!lanes_ready) begin
        // The lanes have lost their supply or are off: end their runs, marked as failed
        seen_busy <= {seen_busy[4] | (pending[4] & controller_busy[4]), 4'd0};
        pending <= {pending[4] & ~(seen_busy[4] & ~controller_busy[4]), 4'd0};
        lane_aborted <= lane_aborted | (last_mask[3:0] & ~lane_ended);
      end
      else begin
        seen_busy <= seen_busy | (pending & controller_busy);
        pending <= pending & ~(seen_busy & ~controller_busy);
        lane_ended <= lane_ended | lane_finished;
      end

      reg_refused <= reg_start && !reg_accept;
      refused_event <= (reg_start && !reg_accept) || tap_refuse;
      // Raise all done only once every masked lane has ended in full or been marked, and a cycle
      // after any fail has settled, because the TAP takes the two through separate synchronizers
      any_fail <= fail_seen;
      all_done <= last_mask != 5'd0 && pending == 5'd0
                  && (last_mask[3:0] & ~(lane_ended | lane_aborted)) == 4'd0 && any_fail == fail_seen;
    end

  assign scan_out = tap_toggle_last;
  assign sign_pending = pending[4];

endmodule
