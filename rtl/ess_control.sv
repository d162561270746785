// Top control: register port, power sequencer, BIST arbiter, TAP and resets

module ess_control (
  input  logic         clk_core,
  input  logic         cfg_clk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         rst_core_n,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  output logic         pwr_vdds_en,
  input  logic         pwr_vdds_good,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  output logic         mode_shaped,
  input  logic         mode_active,
  input  logic         draining,
  input  logic         framing_event,
  input  logic         drop_event,
  output logic         sign_bist_start,
  output logic         sign_bist_pending,
  input  logic         sign_bist_busy,
  input  logic [2:0]   sign_bist_done,
  input  logic [2:0]   sign_bist_fail,

  output logic         isolate,
  output logic         lanes_ready,
  output logic [3:0]   lane_rst_n,
  output logic [3:0]   lane_clock_en,
  output logic [3:0]   tbl_req,
  output logic [1:0]   tbl_op,
  output logic [2:0]   tbl_slice,
  output logic         tbl_table,
  output logic [2:0]   tbl_engine,
  output logic         tbl_all,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic [3:0]   tbl_ack,
  input  logic [3:0]   tbl_err,
  input  logic [127:0] tbl_rdata,
  input  logic [31:0]  tbl_bound_err,
  input  logic [31:0]  tbl_parity_err,
  output logic [3:0]   lane_bist_start,
  input  logic [3:0]   lane_bist_busy,
  input  logic [63:0]  lane_bist_done,
  input  logic [63:0]  lane_bist_fail
);

  // Chains that end on cfg_clk flops
  localparam logic [15:0] CFG_CHAINS = 16'b0000_0000_1100_0110;

  logic        rst_cfg_n;
  logic        rst_tap_n;

  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_ack;
  logic        core_active;
  logic        core_lost;
  logic        core_err;
  logic [31:0] core_rdata;

  logic        power_on;
  logic        tbl_open;
  logic        bist_refused;
  logic [3:0]  power_state;
  logic        lanes_on;
  logic        supply_lost;
  logic        ramp_timeout;
  logic        discharge_timeout;
  logic        fault_block;
  logic [7:0]  ramp_limit;
  logic [7:0]  discharge_limit;
  logic [3:0]  lane_aborted;

  logic        reg_exec;
  logic        bist_start;
  logic [4:0]  bist_mask;
  logic        bist_busy;
  logic        bist_owner_reg;
  logic        bist_owner_tap;
  logic        bist_reg_refused;
  logic        bist_refused_event;
  logic        bist_any_fail;
  logic        bist_all_done;
  logic        tap_toggle;
  logic [4:0]  tap_mask;

  logic        rst_core_scan_out;
  logic        rst_cfg_scan_out;
  logic        rst_tap_scan_out;
  logic [12:0] core_scan_out;
  logic [4:0]  cfg_scan_out;
  logic        power_scan_out;
  logic        arbiter_scan_out;
  logic [4:0]  cfg_scan_in;
  logic [15:0] chain_end;
  logic        cfg_entry_15;
  logic        tap_entry_15;

  // Synchronize the resets
  ess_reset_sync u_rst_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (rst_core_scan_out),
    .rst_sync_n (rst_core_n)
  );

  ess_reset_sync u_rst_cfg_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (cfg_entry_15),
    .scan_out   (rst_cfg_scan_out),
    .rst_sync_n (rst_cfg_n)
  );

  ess_reset_sync u_rst_tap_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (tap_entry_15),
    .scan_out   (rst_tap_scan_out),
    .rst_sync_n (rst_tap_n)
  );

  // Register port, cfg_clk side
  ess_reg_cfg u_reg_cfg (
    .clk         (cfg_clk),
    .rst_n       (rst_cfg_n),
    .core_rst_n  (rst_core_n),
    .scan_en     (scan_en),
    .scan_in     (cfg_scan_in),
    .scan_out    (cfg_scan_out),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err),
    .req         (cfg_req),
    .we          (cfg_we),
    .addr        (cfg_addr),
    .wdata       (cfg_wdata),
    .core_ack    (core_ack),
    .core_active (core_active),
    .core_lost   (core_lost),
    .core_err    (core_err),
    .core_rdata  (core_rdata)
  );

  // Register port, clk_core side
  ess_reg_core u_reg_core (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .scan_in            ({scan_in[12:1], rst_core_scan_out}),
    .scan_out           (core_scan_out),
    .req                (cfg_req),
    .we                 (cfg_we),
    .addr               (cfg_addr),
    .wdata              (cfg_wdata),
    .core_ack           (core_ack),
    .core_active        (core_active),
    .core_lost          (core_lost),
    .core_err           (core_err),
    .core_rdata         (core_rdata),
    .mode_shaped        (mode_shaped),
    .power_on           (power_on),
    .tbl_open           (tbl_open),
    .bist_refused       (bist_refused),
    .mode_active        (mode_active),
    .draining           (draining),
    .framing_event      (framing_event),
    .drop_event         (drop_event),
    .power_state        (power_state),
    .lanes_on           (lanes_on),
    .lanes_ready        (lanes_ready),
    .supply_lost        (supply_lost),
    .ramp_timeout       (ramp_timeout),
    .discharge_timeout  (discharge_timeout),
    .fault_block        (fault_block),
    .ramp_limit         (ramp_limit),
    .discharge_limit    (discharge_limit),
    .reg_exec           (reg_exec),
    .bist_start         (bist_start),
    .bist_mask          (bist_mask),
    .bist_busy          (bist_busy),
    .bist_owner_reg     (bist_owner_reg),
    .bist_owner_tap     (bist_owner_tap),
    .bist_reg_refused   (bist_reg_refused),
    .bist_refused_event (bist_refused_event),
    .sign_done          (sign_bist_done),
    .sign_fail          (sign_bist_fail),
    .lane_done          (lane_bist_done),
    .lane_fail          (lane_bist_fail),
    .lane_aborted       (lane_aborted),
    .tbl_req            (tbl_req),
    .tbl_op             (tbl_op),
    .tbl_slice          (tbl_slice),
    .tbl_table          (tbl_table),
    .tbl_engine         (tbl_engine),
    .tbl_all            (tbl_all),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_err            (tbl_err),
    .tbl_rdata          (tbl_rdata),
    .tbl_bound_err      (tbl_bound_err),
    .tbl_parity_err     (tbl_parity_err)
  );

  // Lane power sequencer
  ess_power_seq u_power_seq (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .test_rst_n        (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13]),
    .scan_out          (power_scan_out),
    .power_on          (power_on),
    .fault_block       (fault_block),
    .ramp_limit        (ramp_limit),
    .discharge_limit   (discharge_limit),
    .pwr_vdds_good     (pwr_vdds_good),
    .pwr_vdds_en       (pwr_vdds_en),
    .isolate           (isolate),
    .lane_rst_n        (lane_rst_n),
    .lane_clock_en     (lane_clock_en),
    .state             (power_state),
    .lanes_on          (lanes_on),
    .lanes_ready       (lanes_ready),
    .supply_lost       (supply_lost),
    .ramp_timeout      (ramp_timeout),
    .discharge_timeout (discharge_timeout)
  );

  // Memory BIST arbiter
  ess_bist_arbiter u_bist_arbiter (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[14]),
    .scan_out      (arbiter_scan_out),
    .reg_start     (bist_start),
    .reg_mask      (bist_mask),
    .reg_exec      (reg_exec),
    .tap_toggle    (tap_toggle),
    .tap_mask      (tap_mask),
    .mode_shaped   (mode_shaped),
    .mode_active   (mode_active),
    .draining      (draining),
    .tbl_open      (tbl_open),
    .lanes_ready   (lanes_ready),
    .lane_busy     (lane_bist_busy),
    .lane_done     (lane_bist_done),
    .lane_fail     (lane_bist_fail),
    .sign_busy     (sign_bist_busy),
    .sign_fail     (sign_bist_fail),
    .lane_start    (lane_bist_start),
    .sign_start    (sign_bist_start),
    .sign_pending  (sign_bist_pending),
    .busy          (bist_busy),
    .owner_reg     (bist_owner_reg),
    .owner_tap     (bist_owner_tap),
    .reg_refused   (bist_reg_refused),
    .refused_event (bist_refused_event),
    .any_fail      (bist_any_fail),
    .all_done      (bist_all_done),
    .lane_aborted  (lane_aborted)
  );

  // Test access port
  ess_tap u_tap (
    .tck         (tck),
    .rst_n       (rst_tap_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .core_rst_n  (rst_core_n),
    .test_mode   (test_mode),
    .bist_status ({bist_all_done, bist_any_fail, bist_refused, bist_owner_tap, bist_busy}),
    .bist_toggle (tap_toggle),
    .bist_mask   (tap_mask)
  );

  // Stitch the chains: clk_core flops first, then cfg_clk flops behind a lockup latch
  ess_lockup_latch u_lockup_1 (
    .clk (clk_core),
    .d   (core_scan_out[1]),
    .q   (cfg_scan_in[3])
  );

  ess_lockup_latch u_lockup_2 (
    .clk (clk_core),
    .d   (core_scan_out[2]),
    .q   (cfg_scan_in[2])
  );

  ess_lockup_latch u_lockup_6 (
    .clk (clk_core),
    .d   (core_scan_out[6]),
    .q   (cfg_scan_in[1])
  );

  ess_lockup_latch u_lockup_7 (
    .clk (clk_core),
    .d   (core_scan_out[7]),
    .q   (cfg_scan_in[4])
  );

  ess_lockup_latch u_lockup_15_cfg (
    .clk (clk_core),
    .d   (scan_in[15]),
    .q   (cfg_entry_15)
  );

  assign cfg_scan_in[0] = rst_cfg_scan_out;

  ess_lockup_latch u_lockup_15_tap (
    .clk (cfg_clk),
    .d   (cfg_scan_out[0]),
    .q   (tap_entry_15)
  );

  // End every chain in a lockup latch on its last clock, ahead of the lanes
  assign chain_end = {rst_tap_scan_out, arbiter_scan_out, power_scan_out, core_scan_out[12:8],
                      cfg_scan_out[4], cfg_scan_out[1], core_scan_out[5:3], cfg_scan_out[2],
                      cfg_scan_out[3], core_scan_out[0]};

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain_end
    if (chain == 15) begin : g_tck
      ess_lockup_latch u_lockup (
        .clk (tck),
        .d   (chain_end[chain]),
        .q   (scan_out[chain])
      );
    end
    else if (CFG_CHAINS[chain]) begin : g_cfg
      ess_lockup_latch u_lockup (
        .clk (cfg_clk),
        .d   (chain_end[chain]),
        .q   (scan_out[chain])
      );
    end
    else begin : g_core
      ess_lockup_latch u_lockup (
        .clk (clk_core),
        .d   (chain_end[chain]),
        .q   (scan_out[chain])
      );
    end
  end

endmodule
