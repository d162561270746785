// Top datapath

module ess_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [575:0] west_data,
  input  logic         west_valid,
  input  logic         west_frame,
  output logic [575:0] east_data,
  output logic         east_valid,
  output logic         east_frame,
  output logic [383:0] idx_data,
  output logic [3:0]   idx_valid,
  output logic         idx_run,
  input  logic [95:0]  amp_data0,
  input  logic [95:0]  amp_data1,
  input  logic [95:0]  amp_data2,
  input  logic [95:0]  amp_data3,
  input  logic         mode_shaped,
  output logic         mode_active,
  output logic         draining,
  output logic         framing_event,
  output logic         drop_event,
  input  logic         sign_bist_start,
  input  logic         sign_bist_pending,
  output logic         sign_bist_busy,
  output logic [2:0]   sign_bist_done,
  output logic [2:0]   sign_bist_fail,
  input  logic         lanes_ready
);

  logic [575:0] west_q;
  logic         west_valid_q;
  logic         west_frame_q;
  logic [575:0] trunk1_q;
  logic         trunk1_pass;
  logic         trunk1_pass_frame;
  logic [3:0]   trunk1_lane_beat;
  logic         complete;
  logic [575:0] trunk2_q;
  logic [15:0]  trunk2_pass;
  logic         trunk2_pass_frame;
  logic [191:0] sign_data;
  logic [95:0]  amp_aligned [4];

  logic         path_enable;
  logic         sign_enable;
  logic         sign_clk;
  logic [3:0]   realign_clk;

  logic         bist_active;
  logic         bist_write_en;
  logic         bist_read_en;
  logic [5:0]   bist_addr;
  logic         bist_data;

  // Every chain runs west port, trunk stages, realignment, merge and east
  // port in that order, then one group of control flops.
  logic [15:0]  scan_west;
  logic [15:0]  scan_trunk1;
  logic [15:0]  scan_trunk2;
  logic [15:0]  scan_realign [4];
  logic [15:0]  scan_control;
  logic         scan_flags;

  // west port register
  ess_west_port u_west_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_west),
    .control_scan_in  (scan_control[15]),
    .control_scan_out (scan_flags),
    .west_data        (west_data),
    .west_valid       (west_valid),
    .west_frame       (west_frame),
    .data_q           (west_q),
    .valid_q          (west_valid_q),
    .frame_q          (west_frame_q)
  );

  // distributor, first trunk stage
  ess_distributor u_distributor (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_west),
    .scan_out         (scan_trunk1),
    .control_scan_in  (scan_control[3:0]),
    .control_scan_out (scan_out[3:0]),
    .west_data        (west_q),
    .west_valid       (west_valid_q),
    .west_frame       (west_frame_q),
    .mode_shaped      (mode_shaped),
    .data_q           (trunk1_q),
    .pass_q           (trunk1_pass),
    .pass_frame_q     (trunk1_pass_frame),
    .lane_beat_q      (trunk1_lane_beat),
    .complete_q       (complete),
    .mode_active      (mode_active),
    .draining         (draining),
    .idx_run          (idx_run),
    .framing_event    (framing_event),
    .drop_event       (drop_event)
  );

  // second trunk stage
  ess_trunk_stage u_trunk_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_trunk1),
    .scan_out         (scan_trunk2),
    .control_scan_in  (scan_flags),
    .control_scan_out (scan_out[15]),
    .data_in          (trunk1_q),
    .pass_in          (trunk1_pass),
    .pass_frame_in    (trunk1_pass_frame),
    .lane_beat_in     (trunk1_lane_beat),
    .data_q           (trunk2_q),
    .pass_q           (trunk2_pass),
    .pass_frame_q     (trunk2_pass_frame),
    .idx_valid_q      (idx_valid)
  );

  // Hold the index lines at 0 while the lanes are not ready
  assign idx_data = trunk2_q[575:192] & {384{lanes_ready}};

  // Clock the shaped path only while it is in use. The sign buffer also runs
  // from a sign-buffer BIST start until the arbiter sees the run end, since
  // the start pulse comes while every shaped-path term is 0.
  assign path_enable = mode_shaped | mode_active | draining;
  assign sign_enable = path_enable | sign_bist_pending;

  ess_clock_gate u_sign_gate (
    .clk       (clk),
    .enable    (sign_enable),
    .scan_en   (scan_en),
    .gated_clk (sign_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_realign_gate
    ess_clock_gate u_gate (
      .clk       (clk),
      .enable    (path_enable),
      .scan_en   (scan_en),
      .gated_clk (realign_clk[lane])
    );
  end

  // sign buffer and its BIST
  ess_sign_buffer u_sign_buffer (
    .clk              (sign_clk),
    .free_clk         (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .control_scan_in  (scan_control[9:8]),
    .control_scan_out (scan_out[9:8]),
    .traffic_run      (idx_run),
    .data_enable      (sign_enable),
    .write_data       (trunk2_q[191:0]),
    .read_data        (sign_data),
    .bist_active      (bist_active),
    .bist_write_en    (bist_write_en),
    .bist_read_en     (bist_read_en),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data)
  );

  ess_sign_bist u_sign_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .control_scan_in  (scan_control[14:10]),
    .control_scan_out (scan_out[14:10]),
    .start            (sign_bist_start),
    .busy             (sign_bist_busy),
    .done             (sign_bist_done),
    .fail             (sign_bist_fail),
    .active           (bist_active),
    .write_en         (bist_write_en),
    .read_en          (bist_read_en),
    .addr             (bist_addr),
    .data             (bist_data),
    .read_data        (sign_data)
  );

  // spine stage and realignment per lane
  ess_realign #(.LANE(0)) u_realign0 (
    .clk      (realign_clk[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_trunk2),
    .scan_out (scan_realign[0]),
    .amp_in   (amp_data0),
    .amp_out  (amp_aligned[0])
  );

  ess_realign #(.LANE(1)) u_realign1 (
    .clk      (realign_clk[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_realign[0]),
    .scan_out (scan_realign[1]),
    .amp_in   (amp_data1),
    .amp_out  (amp_aligned[1])
  );

  ess_realign #(.LANE(2)) u_realign2 (
    .clk      (realign_clk[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_realign[1]),
    .scan_out (scan_realign[2]),
    .amp_in   (amp_data2),
    .amp_out  (amp_aligned[2])
  );

  ess_realign #(.LANE(3)) u_realign3 (
    .clk      (realign_clk[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_realign[2]),
    .scan_out (scan_realign[3]),
    .amp_in   (amp_data3),
    .amp_out  (amp_aligned[3])
  );

  // label merge and east port
  ess_east_port u_east_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_realign[3]),
    .scan_out         (scan_control),
    .control_scan_in  (scan_control[7:4]),
    .control_scan_out (scan_out[7:4]),
    .complete         (complete),
    .amp_data0        (amp_aligned[0]),
    .amp_data1        (amp_aligned[1]),
    .amp_data2        (amp_aligned[2]),
    .amp_data3        (amp_aligned[3]),
    .sign_data        (sign_data),
    .bypass_data      (trunk2_q),
    .pass             (trunk2_pass),
    .pass_frame       (trunk2_pass_frame),
    .east_data        (east_data),
    .east_valid       (east_valid),
    .east_frame       (east_frame)
  );
endmodule
