// Second trunk stage

module ess_trunk_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         control_scan_in,
  output logic         control_scan_out,
  input  logic [575:0] data_in,
  input  logic         pass_in,
  input  logic         pass_frame_in,
  input  logic [3:0]   lane_beat_in,
  output logic [575:0] data_q,
  output logic [15:0]  pass_q,
  output logic         pass_frame_q,
  output logic [3:0]   idx_valid_q
);

  // carry the word
  always_ff @(posedge clk)
    if (scan_en)
      data_q <= {data_q[559:0], scan_in};
    else
      data_q <= data_in;

  // Keep one bypass select per 36-bit slice of the merge register to hold
  // the fan-out of each copy near 36.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pass_q <= 16'd0;
    else if (scan_en)
      pass_q <= data_q[575:560];
    else
      pass_q <= {16{pass_in}};

  assign scan_out = pass_q;

  // carry the frame tag and lane pulses
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_frame_q <= 1'b0;
      idx_valid_q <= 4'd0;
    end
    else if (scan_en)
      {pass_frame_q, idx_valid_q} <= {idx_valid_q, control_scan_in};
    else begin
      pass_frame_q <= pass_frame_in;
      idx_valid_q <= lane_beat_in;
    end

  assign control_scan_out = pass_frame_q;
endmodule
