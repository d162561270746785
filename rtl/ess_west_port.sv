// West port register

module ess_west_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         control_scan_in,
  output logic         control_scan_out,
  input  logic [575:0] west_data,
  input  logic         west_valid,
  input  logic         west_frame,
  output logic [575:0] data_q,
  output logic         valid_q,
  output logic         frame_q
);

  // capture the word
  always_ff @(posedge clk)
    if (scan_en)
      data_q <= {data_q[559:0], scan_in};
    else
      data_q <= west_data;

  assign scan_out = data_q[575:560];

  // capture the qualifiers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_q <= 1'b0;
    end
    else if (scan_en)
      {frame_q, valid_q} <= {valid_q, control_scan_in};
    else begin
      valid_q <= west_valid;
      frame_q <= west_frame;
    end

  assign control_scan_out = frame_q;
endmodule
