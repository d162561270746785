// Heaven-ESS lane

module ess_lane
  import ess_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              lane_rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,

  // traffic
  input  logic                              idx_valid,
  input  logic [MAX_ENGINES*INDEX_BITS-1:0] idx_data,
  input  logic                              idx_run,
  output logic [MAX_ENGINES*SEGMENT_BITS-1:0] amp_data,

  // table port
  input  logic                              tbl_req,
  input  logic [1:0]                        tbl_op,
  input  logic [2:0]                        tbl_slice,
  input  logic                              tbl_table,
  input  logic [2:0]                        tbl_engine,
  input  logic                              tbl_all,
  input  logic [7:0]                        tbl_addr,
  input  logic [SLICE_BITS-1:0]             tbl_wdata,
  output logic                              tbl_ack,
  output logic                              tbl_err,
  output logic [SLICE_BITS-1:0]             tbl_rdata,
  output logic [MAX_ENGINES-1:0]            tbl_bound_err,
  output logic [MAX_ENGINES-1:0]            tbl_parity_err,

  // memory BIST
  input  logic                              bist_start,
  output logic                              bist_busy,
  output logic [LANE_MACROS-1:0]            bist_done,
  output logic [LANE_MACROS-1:0]            bist_fail,

  // scan
  input  logic [LANE_CHAINS-1:0]            scan_in,
  output logic [LANE_CHAINS-1:0]            scan_out
);

  localparam int JOB_COUNT_BITS = $clog2(JOB_CYCLES + 1);

  logic                                   lane_reset_n;
  logic                                   reset_scan_out;
  logic [LANE_CHAINS-1:0]                 chain_in;
  logic                                   start;
  logic                                   running;
  logic [JOB_COUNT_BITS-1:0]              job_count;
  logic [ENGINES-1:0][INDEX_BITS-1:0]     index;
  logic [ENGINES-1:0][SEGMENT_BITS-1:0]   amp;
  logic [ENGINES-1:0]                     bound_err;
  logic [ENGINES-1:0]                     parity_err;

  logic [ENGINES-1:0][SEGMENT_BITS-1:0]   engine_amp;
  logic [ENGINES-1:0]                     engine_bound_err;
  logic [ENGINES-1:0]                     engine_count_parity_err;
  logic [ENGINES-1:0]                     engine_subseq_parity_err;
  logic [ENGINES-1:0][SLICE_BITS-1:0]     engine_slice;
  logic [ENGINES-1:0]                     count_zero;
  logic [ENGINES-1:0]                     count_one;
  logic [ENGINES-1:0]                     subseq_zero;
  logic [ENGINES-1:0]                     subseq_one;

  logic                                   blocked;
  logic [ENGINES-1:0]                     port_count_ce;
  logic [ENGINES-1:0]                     port_subseq_ce;
  logic                                   port_we;
  logic [SUBSEQ_ADDR_BITS-1:0]            port_addr;
  logic                                   port_fetch_subseq;
  logic [ENGINES-1:0]                     port_gather;
  logic [COUNT_WORD_BITS-1:0]             staging;
  logic                                   bist_count_ce;
  logic                                   bist_subseq_ce;
  logic                                   bist_we;
  logic [SUBSEQ_ADDR_BITS-1:0]            bist_addr;
  logic                                   bist_wbit;
  logic                                   shared_we;
  logic [SUBSEQ_ADDR_BITS-1:0]            shared_addr;
  logic [COUNT_WORD_BITS-1:0]             shared_wdata;

  logic [LANE_CHAINS-1:0]                 port_scan_in;
  logic [LANE_CHAINS-1:0]                 bist_scan_in;
  logic [LANE_CHAINS-1:0]                 bist_scan_out;
  logic [LANE_CHAINS-1:0]                 tail_in;
  logic [LANE_CHAINS-1:0]                 tail_out;
  logic [JOB_COUNT_BITS+1:0]              job_chain;

  // refuse table operations while traffic or BIST may use the macros
  assign blocked = running || start || job_count != '0 || bist_busy;

  // table port
  ess_lane_table_port u_table_port (
    .clk          (clk_core),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .scan_in      (port_scan_in),
    .scan_out     (bist_scan_in),
    .tbl_req      (tbl_req),
    .tbl_op       (tbl_op),
    .tbl_slice    (tbl_slice),
    .tbl_table    (tbl_table),
    .tbl_engine   (tbl_engine),
    .tbl_all      (tbl_all),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_err      (tbl_err),
    .tbl_rdata    (tbl_rdata),
    .blocked      (blocked),
    .slices       (engine_slice),
    .count_ce     (port_count_ce),
    .subseq_ce    (port_subseq_ce),
    .we           (port_we),
    .addr         (port_addr),
    .fetch_subseq (port_fetch_subseq),
    .gather       (port_gather),
    .staging      (staging)
  );

  // memory BIST
  ess_lane_bist u_bist (
    .clk         (clk_core),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .scan_in     (bist_scan_in),
    .scan_out    (bist_scan_out),
    .bist_start  (bist_start),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .count_zero  (count_zero),
    .count_one   (count_one),
    .subseq_zero (subseq_zero),
    .subseq_one  (subseq_one),
    .count_ce    (bist_count_ce),
    .subseq_ce   (bist_subseq_ce),
    .we          (bist_we),
    .addr        (bist_addr),
    .wbit        (bist_wbit)
  );

  // One write bus serves every macro: BIST backgrounds or the staging register.
  assign shared_we = (bist_subseq_ce && bist_we) || port_we;
  assign shared_addr = bist_subseq_ce ? bist_addr : port_addr;
  assign shared_wdata = bist_subseq_ce ? {COUNT_WORD_BITS{bist_wbit}} : staging;

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ess_engine u_engine (
      .clk               (clk_core),
      .rst_n             (lane_reset_n),
      .scan_en           (scan_en),
      .scan_in           (bist_scan_out[e]),
      .scan_out          (tail_in[e]),
      .start             (start),
      .index             (index[e]),
      .amp               (engine_amp[e]),
      .bound_err         (engine_bound_err[e]),
      .count_parity_err  (engine_count_parity_err[e]),
      .subseq_parity_err (engine_subseq_parity_err[e]),
      .ext_count_ce      (port_count_ce[e] || bist_count_ce),
      .ext_subseq_ce     (port_subseq_ce[e] || bist_subseq_ce),
      .ext_we            (shared_we),
      .ext_addr          (shared_addr),
      .ext_wdata         (shared_wdata),
      .ext_fetch_subseq  (port_fetch_subseq),
      .ext_gather        (port_gather[e]),
      .fetch_slice       (engine_slice[e]),
      .count_zero        (count_zero[e]),
      .count_one         (count_one[e]),
      .subseq_zero       (subseq_zero[e]),
      .subseq_one        (subseq_one[e])
    );

    assign port_scan_in[e] = index[e][INDEX_BITS-1];
  end

  for (genvar c = ENGINES; c < LANE_CHAINS; c++) begin : g_spare_chain
    assign port_scan_in[c] = chain_in[c];
    assign tail_in[c] = bist_scan_out[c];
  end

  // Release the lane reset on the lane's own clock
  ess_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (reset_scan_out),
    .rst_sync_n (lane_reset_n)
  );

  // Chain 0 starts with the reset synchronizer
  always_comb begin
    chain_in = scan_in;
    chain_in[0] = reset_scan_out;
  end

  // input register, index fields and output register
  always_ff @(posedge clk_core)
    if (scan_en)
      for (int e = 0; e < ENGINES; e++) begin
        index[e] <= {index[e][INDEX_BITS-2:0], chain_in[e]};
        amp[e] <= {amp[e][SEGMENT_BITS-2:0], tail_in[e]};
      end
    else begin
      if (idx_valid)
        for (int e = 0; e < ENGINES; e++)
          index[e] <= idx_data[INDEX_BITS*e +: INDEX_BITS];
      amp <= engine_amp;
    end

  always_comb begin
    amp_data = '0;
    amp_data[ENGINES*SEGMENT_BITS-1:0] = amp;
  end

  // table error events
  always_ff @(posedge clk_core or negedge lane_reset_n)
    if (!lane_reset_n) begin
      bound_err <= '0;
      parity_err <= '0;
    end else if (scan_en)
      for (int e = 0; e < ENGINES; e++) begin
        parity_err[e] <= amp[e][SEGMENT_BITS-1];
        bound_err[e] <= parity_err[e];
      end
    else begin
      bound_err <= engine_bound_err;
      parity_err <= engine_count_parity_err | engine_subseq_parity_err;
    end

  always_comb begin
    tbl_bound_err = '0;
    tbl_parity_err = '0;
    tbl_bound_err[ENGINES-1:0] = bound_err;
    tbl_parity_err[ENGINES-1:0] = parity_err;
  end

  // chain ends behind the error events
  always_comb begin
    tail_out = tail_in;
    for (int e = 0; e < ENGINES; e++)
      tail_out[e] = bound_err[e];
  end

  assign job_chain = {job_count, running, start};

  // Job tracking: a job holds the engines from idx_valid until its segment 4
  // leaves the output register.
  always_ff @(posedge clk_core or negedge lane_reset_n)
    if (!lane_reset_n) begin
      start <= 1'b0;
      running <= 1'b0;
      job_count <= '0;
    end else if (scan_en)
      {job_count, running, start} <= tail_out[JOB_COUNT_BITS+1:0];
    else begin
      start <= idx_valid;
      running <= idx_run;
      if (start)
        job_count <= JOB_COUNT_BITS'(JOB_CYCLES);
      else if (job_count != '0)
        job_count <= job_count - 1'b1;
    end

  // lockup latches at the chain ends
  for (genvar c = 0; c < LANE_CHAINS; c++) begin : g_lockup
    logic chain_end;

    if (c < JOB_COUNT_BITS + 2) begin : g_job
      assign chain_end = job_chain[c];
    end else begin : g_plain
      assign chain_end = tail_out[c];
    end

    ess_lockup_latch u_lockup (
      .clk (clk_core),
      .d   (chain_end),
      .q   (scan_out[c])
    );
  end

endmodule
