// Heaven-ESS top level

module ess_top (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         pwr_vdds_en,
  input  logic         pwr_vdds_good,
  input  logic [575:0] west_data,
  input  logic         west_valid,
  input  logic         west_frame,
  output logic [575:0] east_data,
  output logic         east_valid,
  output logic         east_frame,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Lane outputs as they leave the clamps: amp, tbl_ack, tbl_err, tbl_rdata,
  // tbl_bound_err, tbl_parity_err, bist_busy, bist_done, bist_fail, scan_out
  localparam int LANE_OUT_BITS = 96 + 1 + 1 + 32 + 8 + 8 + 1 + 16 + 16 + 8;

  logic         clk_core_root;
  logic         cfg_clk_root;
  logic         rst_core_n;

  logic [383:0] idx_data;
  logic [3:0]   idx_valid;
  logic         idx_run;
  logic         mode_shaped;
  logic         mode_active;
  logic         draining;
  logic         framing_event;
  logic         drop_event;
  logic         sign_bist_start;
  logic         sign_bist_pending;
  logic         sign_bist_busy;
  logic [2:0]   sign_bist_done;
  logic [2:0]   sign_bist_fail;
  logic [15:0]  datapath_scan_out;
  logic [15:0]  control_scan_out;

  logic         isolate;
  logic         lanes_ready;
  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [3:0]   lane_clock_en;
  logic [3:0]   tbl_req;
  logic [1:0]   tbl_op;
  logic [2:0]   tbl_slice;
  logic         tbl_table;
  logic [2:0]   tbl_engine;
  logic         tbl_all;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic [3:0]   lane_bist_start;

  logic [LANE_OUT_BITS-1:0] lane_raw     [4];
  logic [LANE_OUT_BITS-1:0] lane_clamped [4];
  logic [95:0]  amp_data     [4];
  logic [3:0]   tbl_ack;
  logic [3:0]   tbl_err;
  logic [127:0] tbl_rdata;
  logic [31:0]  tbl_bound_err;
  logic [31:0]  tbl_parity_err;
  logic [3:0]   lane_bist_busy;
  logic [63:0]  lane_bist_done;
  logic [63:0]  lane_bist_fail;
  logic [7:0]   lane_scan_in  [4];
  logic [7:0]   lane_scan_out [4];

  // Route tck to the functional trees in test mode
  ess_clock_mux u_clk_core_mux (
    .clk_functional (clk_core),
    .clk_test       (tck),
    .test_mode      (test_mode),
    .clk_out        (clk_core_root)
  );

  ess_clock_mux u_cfg_clk_mux (
    .clk_functional (cfg_clk),
    .clk_test       (tck),
    .test_mode      (test_mode),
    .clk_out        (cfg_clk_root)
  );

  // Register port, power sequencer, BIST arbiter, TAP and resets
  ess_control u_control (
    .clk_core        (clk_core_root),
    .cfg_clk         (cfg_clk_root),
    .tck             (tck),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .trst_n          (trst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (datapath_scan_out),
    .scan_out        (control_scan_out),
    .rst_core_n      (rst_core_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .pwr_vdds_en     (pwr_vdds_en),
    .pwr_vdds_good   (pwr_vdds_good),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mode_shaped     (mode_shaped),
    .mode_active     (mode_active),
    .draining        (draining),
    .framing_event   (framing_event),
    .drop_event      (drop_event),
    .sign_bist_start (sign_bist_start),
    .sign_bist_pending (sign_bist_pending),
    .sign_bist_busy  (sign_bist_busy),
    .sign_bist_done  (sign_bist_done),
    .sign_bist_fail  (sign_bist_fail),
    .isolate         (isolate),
    .lanes_ready     (lanes_ready),
    .lane_rst_n      (lane_rst_n),
    .lane_clock_en   (lane_clock_en),
    .tbl_req         (tbl_req),
    .tbl_op          (tbl_op),
    .tbl_slice       (tbl_slice),
    .tbl_table       (tbl_table),
    .tbl_engine      (tbl_engine),
    .tbl_all         (tbl_all),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_err         (tbl_err),
    .tbl_rdata       (tbl_rdata),
    .tbl_bound_err   (tbl_bound_err),
    .tbl_parity_err  (tbl_parity_err),
    .lane_bist_start (lane_bist_start),
    .lane_bist_busy  (lane_bist_busy),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail)
  );

  // Spine datapath
  ess_datapath u_datapath (
    .clk             (clk_core_root),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (datapath_scan_out),
    .west_data       (west_data),
    .west_valid      (west_valid),
    .west_frame      (west_frame),
    .east_data       (east_data),
    .east_valid      (east_valid),
    .east_frame      (east_frame),
    .idx_data        (idx_data),
    .idx_valid       (idx_valid),
    .idx_run         (idx_run),
    .amp_data0       (amp_data[0]),
    .amp_data1       (amp_data[1]),
    .amp_data2       (amp_data[2]),
    .amp_data3       (amp_data[3]),
    .mode_shaped     (mode_shaped),
    .mode_active     (mode_active),
    .draining        (draining),
    .framing_event   (framing_event),
    .drop_event      (drop_event),
    .sign_bist_start (sign_bist_start),
    .sign_bist_pending (sign_bist_pending),
    .sign_bist_busy  (sign_bist_busy),
    .sign_bist_done  (sign_bist_done),
    .sign_bist_fail  (sign_bist_fail),
    .lanes_ready     (lanes_ready)
  );

  // Chain i runs through lane 0 then lane 1 (i < 8), or lane 2 then lane 3
  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    localparam int FIRST = chain < 8 ? 0 : 2;

    assign lane_scan_in[FIRST][chain % 8] = control_scan_out[chain];
    assign lane_scan_in[FIRST + 1][chain % 8] = lane_scan_out[FIRST][chain % 8];
    assign scan_out[chain] = lane_scan_out[FIRST + 1][chain % 8];
  end

  // Lane clock gates
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    ess_clock_gate u_clock_gate (
      .clk       (clk_core_root),
      .enable    (lane_clock_en[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );
  end

  // Lane 0, north-west
  ess_lane u_lane0 (
    .clk_core       (lane_clk[0]),
    .lane_rst_n     (lane_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .idx_valid      (idx_valid[0]),
    .idx_data       (idx_data),
    .idx_run        (idx_run),
    .amp_data       (lane_raw[0][LANE_OUT_BITS-1 -: 96]),
    .tbl_req        (tbl_req[0]),
    .tbl_op         (tbl_op),
    .tbl_slice      (tbl_slice),
    .tbl_table      (tbl_table),
    .tbl_engine     (tbl_engine),
    .tbl_all        (tbl_all),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (lane_raw[0][90]),
    .tbl_err        (lane_raw[0][89]),
    .tbl_rdata      (lane_raw[0][88:57]),
    .tbl_bound_err  (lane_raw[0][56:49]),
    .tbl_parity_err (lane_raw[0][48:41]),
    .bist_start     (lane_bist_start[0]),
    .bist_busy      (lane_raw[0][40]),
    .bist_done      (lane_raw[0][39:24]),
    .bist_fail      (lane_raw[0][23:8]),
    .scan_in        (lane_scan_in[0]),
    .scan_out       (lane_raw[0][7:0])
  );

  // Lane 1, north-east
  ess_lane u_lane1 (
    .clk_core       (lane_clk[1]),
    .lane_rst_n     (lane_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .idx_valid      (idx_valid[1]),
    .idx_data       (idx_data),
    .idx_run        (idx_run),
    .amp_data       (lane_raw[1][LANE_OUT_BITS-1 -: 96]),
    .tbl_req        (tbl_req[1]),
    .tbl_op         (tbl_op),
    .tbl_slice      (tbl_slice),
    .tbl_table      (tbl_table),
    .tbl_engine     (tbl_engine),
    .tbl_all        (tbl_all),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (lane_raw[1][90]),
    .tbl_err        (lane_raw[1][89]),
    .tbl_rdata      (lane_raw[1][88:57]),
    .tbl_bound_err  (lane_raw[1][56:49]),
    .tbl_parity_err (lane_raw[1][48:41]),
    .bist_start     (lane_bist_start[1]),
    .bist_busy      (lane_raw[1][40]),
    .bist_done      (lane_raw[1][39:24]),
    .bist_fail      (lane_raw[1][23:8]),
    .scan_in        (lane_scan_in[1]),
    .scan_out       (lane_raw[1][7:0])
  );

  // Lane 2, south-west
  ess_lane u_lane2 (
    .clk_core       (lane_clk[2]),
    .lane_rst_n     (lane_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .idx_valid      (idx_valid[2]),
    .idx_data       (idx_data),
    .idx_run        (idx_run),
    .amp_data       (lane_raw[2][LANE_OUT_BITS-1 -: 96]),
    .tbl_req        (tbl_req[2]),
    .tbl_op         (tbl_op),
    .tbl_slice      (tbl_slice),
    .tbl_table      (tbl_table),
    .tbl_engine     (tbl_engine),
    .tbl_all        (tbl_all),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (lane_raw[2][90]),
    .tbl_err        (lane_raw[2][89]),
    .tbl_rdata      (lane_raw[2][88:57]),
    .tbl_bound_err  (lane_raw[2][56:49]),
    .tbl_parity_err (lane_raw[2][48:41]),
    .bist_start     (lane_bist_start[2]),
    .bist_busy      (lane_raw[2][40]),
    .bist_done      (lane_raw[2][39:24]),
    .bist_fail      (lane_raw[2][23:8]),
    .scan_in        (lane_scan_in[2]),
    .scan_out       (lane_raw[2][7:0])
  );

  // Lane 3, south-east
  ess_lane u_lane3 (
    .clk_core       (lane_clk[3]),
    .lane_rst_n     (lane_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .idx_valid      (idx_valid[3]),
    .idx_data       (idx_data),
    .idx_run        (idx_run),
    .amp_data       (lane_raw[3][LANE_OUT_BITS-1 -: 96]),
    .tbl_req        (tbl_req[3]),
    .tbl_op         (tbl_op),
    .tbl_slice      (tbl_slice),
    .tbl_table      (tbl_table),
    .tbl_engine     (tbl_engine),
    .tbl_all        (tbl_all),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (lane_raw[3][90]),
    .tbl_err        (lane_raw[3][89]),
    .tbl_rdata      (lane_raw[3][88:57]),
    .tbl_bound_err  (lane_raw[3][56:49]),
    .tbl_parity_err (lane_raw[3][48:41]),
    .bist_start     (lane_bist_start[3]),
    .bist_busy      (lane_raw[3][40]),
    .bist_done      (lane_raw[3][39:24]),
    .bist_fail      (lane_raw[3][23:8]),
    .scan_in        (lane_scan_in[3]),
    .scan_out       (lane_raw[3][7:0])
  );

  // Clamp every lane output on the always-on side
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clamp
    ess_clamp #(.WIDTH(LANE_OUT_BITS)) u_clamp (
      .data_in  (lane_raw[lane]),
      .enable   (!isolate),
      .data_out (lane_clamped[lane])
    );

    assign amp_data[lane] = lane_clamped[lane][LANE_OUT_BITS-1 -: 96];
    assign tbl_ack[lane] = lane_clamped[lane][90];
    assign tbl_err[lane] = lane_clamped[lane][89];
    assign tbl_rdata[32*lane +: 32] = lane_clamped[lane][88:57];
    assign tbl_bound_err[8*lane +: 8] = lane_clamped[lane][56:49];
    assign tbl_parity_err[8*lane +: 8] = lane_clamped[lane][48:41];
    assign lane_bist_busy[lane] = lane_clamped[lane][40];
    assign lane_bist_done[16*lane +: 16] = lane_clamped[lane][39:24];
    assign lane_bist_fail[16*lane +: 16] = lane_clamped[lane][23:8];
    assign lane_scan_out[lane] = lane_clamped[lane][7:0];
  end

endmodule
