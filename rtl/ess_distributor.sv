// Frame distributor and first trunk stage

module ess_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [3:0]   control_scan_in,
  output logic [3:0]   control_scan_out,
  input  logic [575:0] west_data,
  input  logic         west_valid,
  input  logic         west_frame,
  input  logic         mode_shaped,
  output logic [575:0] data_q,
  output logic         pass_q,
  output logic         pass_frame_q,
  output logic [3:0]   lane_beat_q,
  output logic         complete_q,
  output logic         mode_active,
  output logic         draining,
  output logic         idx_run,
  output logic         framing_event,
  output logic         drop_event
);

  // The age counts from the last accepted shaped beat 0 to the beat in the
  // west register. A bypass beat with an age of 1 to 29 would leave before the
  // last shaped beat, so it is dropped. An unlocked grid takes a shaped marker
  // only from age 15 on, when the earlier jobs have left the engine rings.
  localparam logic [5:0] RELOCK_AGE = 6'd15;
  localparam logic [5:0] DROP_AGE = 6'd29;
  localparam logic [5:0] DRAIN_AGE = 6'd32;

  logic       mode_request_q;
  logic       active_q;
  logic       locked_q;
  logic [2:0] phase_q;
  logic       in_frame_q;
  logic [5:0] shaped_age_q;
  logic       draining_q;
  logic       idx_run_q;
  logic       framing_event_q;
  logic       drop_event_q;

  logic       marker;
  logic       mode_change;
  logic       locked;
  logic       relock_ready;
  logic       beat_shaped;
  logic       frame_error;
  logic       grid_error;
  logic       accept;
  logic       beat_good;
  logic       drop;
  logic [2:0] phase_next;
  logic [3:0] lane_beat;

  // classify the beat in the west register
  assign marker = west_valid & west_frame;
  assign beat_shaped = in_frame_q ? active_q : mode_request_q;
  assign frame_error = in_frame_q & (~west_valid | west_frame);
  assign mode_change = ~in_frame_q & (mode_request_q != active_q);
  assign locked = locked_q & ~mode_change;
  assign relock_ready = ~beat_shaped | (shaped_age_q >= RELOCK_AGE);
  assign grid_error = ~in_frame_q & marker & locked & (phase_q != 3'd0);
  assign accept = ~in_frame_q & marker & (locked ? (phase_q == 3'd0) : relock_ready);
  assign beat_good = in_frame_q & ~frame_error;
  assign drop = ~beat_shaped & (shaped_age_q <= DROP_AGE);

  // step the grid
  assign phase_next = (accept || phase_q == 3'd4) ? {2'b00, accept} : phase_q + 3'd1;

  // mark lane beats of shaped frames
  always_comb
    for (int k = 0; k < 4; k++)
      lane_beat[k] = beat_shaped & ((accept & (k == 0)) | (beat_good & (phase_q == 3'(k))));

  // first trunk stage
  always_ff @(posedge clk)
    if (scan_en)
      data_q <= {data_q[559:0], scan_in};
    else
      data_q <= west_data;

  assign scan_out = data_q[575:560];

  // grid, mode and tags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode_request_q <= 1'b0;
      active_q <= 1'b0;
      locked_q <= 1'b0;
      phase_q <= 3'd0;
      in_frame_q <= 1'b0;
      draining_q <= 1'b0;
      idx_run_q <= 1'b0;
      framing_event_q <= 1'b0;
      shaped_age_q <= '1;
      drop_event_q <= 1'b0;
      pass_q <= 1'b0;
      pass_frame_q <= 1'b0;
      lane_beat_q <= 4'd0;
      complete_q <= 1'b0;
    end
    else if (scan_en) begin
      {mode_request_q, active_q, locked_q, phase_q, in_frame_q} <= {active_q, locked_q, phase_q, in_frame_q, control_scan_in[0]};
      {draining_q, idx_run_q, framing_event_q} <= {idx_run_q, framing_event_q, control_scan_in[1]};
      {shaped_age_q, drop_event_q} <= {shaped_age_q[4:0], drop_event_q, control_scan_in[2]};
      {pass_q, pass_frame_q, lane_beat_q, complete_q} <= {pass_frame_q, lane_beat_q, complete_q, control_scan_in[3]};
    end
    else begin
      mode_request_q <= mode_shaped;
      active_q <= beat_shaped;
      locked_q <= (locked | accept) & ~frame_error & ~grid_error;
      phase_q <= phase_next;
      in_frame_q <= accept | (beat_good & (phase_q != 3'd4));
      shaped_age_q <= (accept & beat_shaped) ? 6'd1 : shaped_age_q + {5'd0, shaped_age_q != '1};
      draining_q <= ~beat_shaped & (shaped_age_q <= DRAIN_AGE);
      idx_run_q <= beat_shaped | (shaped_age_q <= DRAIN_AGE);
      framing_event_q <= frame_error | grid_error;
      drop_event_q <= drop & marker;
      pass_q <= ~beat_shaped & ~drop & west_valid;
      pass_frame_q <= ~beat_shaped & ~drop & marker;
      lane_beat_q <= lane_beat;
      complete_q <= beat_shaped & beat_good & (phase_q == 3'd4);
    end

  assign control_scan_out = {pass_q, shaped_age_q[5], draining_q, mode_request_q};
  assign mode_active = active_q;
  assign draining = draining_q;
  assign idx_run = idx_run_q;
  assign framing_event = framing_event_q;
  assign drop_event = drop_event_q;
endmodule
