// Label merge and east port

module ess_east_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [3:0]   control_scan_in,
  output logic [3:0]   control_scan_out,
  input  logic         complete,
  input  logic [95:0]  amp_data0,
  input  logic [95:0]  amp_data1,
  input  logic [95:0]  amp_data2,
  input  logic [95:0]  amp_data3,
  input  logic [191:0] sign_data,
  input  logic [575:0] bypass_data,
  input  logic [15:0]  pass,
  input  logic         pass_frame,
  output logic [575:0] east_data,
  output logic         east_valid,
  output logic         east_frame
);

  // A frame accepted complete opens its shaped window 21 cycles after the
  // distributor reports it, when its beat 0 reaches the merge register.
  localparam int DELAY = 21;

  logic [DELAY-1:0] delay_q;
  logic [2:0]       count_q;
  logic             first_q;
  logic [15:0]      shaped_q;
  logic             merge_valid_q;
  logic             merge_frame_q;
  logic             east_valid_q;
  logic             east_frame_q;
  logic [575:0]     merge_q;
  logic [575:0]     east_data_q;

  logic             start;
  logic [383:0]     amp_all;
  logic [575:0]     labels;
  logic [575:0]     merge;

  assign start = delay_q[DELAY-1];
  assign amp_all = {amp_data3, amp_data2, amp_data1, amp_data0};

  // join sign and amplitude of each label
  for (genvar n = 0; n < 192; n++) begin : g_label
    assign labels[3*n +: 3] = {sign_data[n], amp_all[2*n +: 2]};
  end

  // select shaped, bypass or zero per 36-bit slice
  for (genvar j = 0; j < 16; j++) begin : g_slice
    assign merge[36*j +: 36] = ({36{shaped_q[j]}} & labels[36*j +: 36]) | ({36{pass[j]}} & bypass_data[36*j +: 36]);
  end

  // merge register
  always_ff @(posedge clk)
    if (scan_en)
      merge_q <= {merge_q[559:0], scan_in};
    else
      merge_q <= merge;

  // The east data register has a reset because the east word must be zero
  // whenever east_valid is 0, from the first cycle of a core reset on.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      east_data_q <= 576'd0;
    else if (scan_en)
      east_data_q <= {east_data_q[559:0], merge_q[575:560]};
    else
      east_data_q <= merge_q;

  // Keep one shaped select per 36-bit slice, as for the bypass select.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shaped_q <= 16'd0;
    else if (scan_en)
      shaped_q <= east_data_q[575:560];
    else
      shaped_q <= {16{start | (count_q != 3'd0)}};

  assign scan_out = shaped_q;

  // time the shaped windows and the east flags
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      delay_q <= '0;
      count_q <= 3'd0;
      first_q <= 1'b0;
      merge_valid_q <= 1'b0;
      merge_frame_q <= 1'b0;
      east_valid_q <= 1'b0;
      east_frame_q <= 1'b0;
    end
    else if (scan_en) begin
      delay_q <= {delay_q[19:14], control_scan_in[2], delay_q[12:7], control_scan_in[1], delay_q[5:0], control_scan_in[0]};
      {count_q, first_q, merge_valid_q, merge_frame_q, east_valid_q, east_frame_q} <= {count_q[1:0], first_q, merge_valid_q, merge_frame_q, east_valid_q, east_frame_q, control_scan_in[3]};
    end
    else begin
      delay_q <= {delay_q[DELAY-2:0], complete};
      count_q <= start ? 3'd4 : count_q - {2'd0, count_q != 3'd0};
      first_q <= start;
      merge_valid_q <= shaped_q[0] | pass[0];
      merge_frame_q <= first_q | pass_frame;
      east_valid_q <= merge_valid_q;
      east_frame_q <= merge_frame_q;
    end

  assign control_scan_out = {count_q[2], delay_q[20], delay_q[13], delay_q[6]};
  assign east_data = east_data_q;
  assign east_valid = east_valid_q;
  assign east_frame = east_frame_q;
endmodule
