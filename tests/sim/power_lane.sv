// Lane netlist with a supply, for the power run

// The bench forces the core_ nets to take the lane off its supply. They are kept apart
// from the top's nets by assignments, so that a force stays inside one lane.
module ess_lane (
  input  wire         clk_core,
  input  wire         lane_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         idx_valid,
  input  wire [383:0] idx_data,
  input  wire         idx_run,
  output wire [95:0]  amp_data,
  input  wire         tbl_req,
  input  wire [1:0]   tbl_op,
  input  wire [2:0]   tbl_slice,
  input  wire         tbl_table,
  input  wire [2:0]   tbl_engine,
  input  wire         tbl_all,
  input  wire [7:0]   tbl_addr,
  input  wire [31:0]  tbl_wdata,
  output wire         tbl_ack,
  output wire         tbl_err,
  output wire [31:0]  tbl_rdata,
  output wire [7:0]   tbl_bound_err,
  output wire [7:0]   tbl_parity_err,
  input  wire         bist_start,
  output wire         bist_busy,
  output wire [15:0]  bist_done,
  output wire [15:0]  bist_fail,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  wire        core_clock;
  wire        core_reset_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [7:0]  core_scan_in;
  wire [95:0] core_amp_data;
  wire        core_tbl_ack;
  wire        core_tbl_err;
  wire [31:0] core_tbl_rdata;
  wire [7:0]  core_tbl_bound_err;
  wire [7:0]  core_tbl_parity_err;
  wire        core_bist_busy;
  wire [15:0] core_bist_done;
  wire [15:0] core_bist_fail;
  wire [7:0]  core_scan_out;

  assign core_clock = clk_core;
  assign core_reset_n = lane_rst_n;
  assign core_test_mode = test_mode;
  assign core_scan_en = scan_en;
  assign core_scan_in = scan_in;

  assign amp_data = core_amp_data;
  assign tbl_ack = core_tbl_ack;
  assign tbl_err = core_tbl_err;
  assign tbl_rdata = core_tbl_rdata;
  assign tbl_bound_err = core_tbl_bound_err;
  assign tbl_parity_err = core_tbl_parity_err;
  assign bist_busy = core_bist_busy;
  assign bist_done = core_bist_done;
  assign bist_fail = core_bist_fail;
  assign scan_out = core_scan_out;

  ess_lane_core u_core (
    .clk_core       (core_clock),
    .lane_rst_n     (core_reset_n),
    .test_mode      (core_test_mode),
    .scan_en        (core_scan_en),
    .idx_valid      (idx_valid),
    .idx_data       (idx_data),
    .idx_run        (idx_run),
    .amp_data       (core_amp_data),
    .tbl_req        (tbl_req),
    .tbl_op         (tbl_op),
    .tbl_slice      (tbl_slice),
    .tbl_table      (tbl_table),
    .tbl_engine     (tbl_engine),
    .tbl_all        (tbl_all),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (core_tbl_ack),
    .tbl_err        (core_tbl_err),
    .tbl_rdata      (core_tbl_rdata),
    .tbl_bound_err  (core_tbl_bound_err),
    .tbl_parity_err (core_tbl_parity_err),
    .bist_start     (bist_start),
    .bist_busy      (core_bist_busy),
    .bist_done      (core_bist_done),
    .bist_fail      (core_bist_fail),
    .scan_in        (core_scan_in),
    .scan_out       (core_scan_out)
  );

endmodule
