// Shaping engine

module ess_engine
  import ess_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out,

  // job
  input  logic                        start,
  input  logic [INDEX_BITS-1:0]       index,
  output logic [SEGMENT_BITS-1:0]     amp,
  output logic                        bound_err,
  output logic                        count_parity_err,
  output logic                        subseq_parity_err,

  // table port and BIST access
  input  logic                        ext_count_ce,
  input  logic                        ext_subseq_ce,
  input  logic                        ext_we,
  input  logic [SUBSEQ_ADDR_BITS-1:0] ext_addr,
  input  logic [COUNT_WORD_BITS-1:0]  ext_wdata,
  input  logic                        ext_fetch_subseq,
  input  logic                        ext_gather,
  output logic [SLICE_BITS-1:0]       fetch_slice,
  output logic                        count_zero,
  output logic                        count_one,
  output logic                        subseq_zero,
  output logic                        subseq_one
);

  logic                        advance;
  logic                        count_read;
  logic [COUNT_ADDR_BITS-1:0]  count_addr;
  logic                        fetched_valid;
  logic                        fetched_last;
  logic [BUDGET_BITS-1:0]      fetched_budget;
  logic [2:0]                  shell;
  logic                        below_total;
  logic                        decided_valid;
  logic [2:0]                  decided_segment;
  logic [SHELL_SIZE_BITS-1:0]  rank;
  logic [2:0]                  rank_shell;
  logic                        subseq_read;
  logic [SUBSEQ_ADDR_BITS-1:0] subseq_addr;
  logic                        last_reading;
  logic                        field_valid;
  logic [2:0]                  field_segment;
  logic [SEGMENT_BITS-1:0]     field;

  logic                        count_ce;
  logic                        count_we;
  logic [COUNT_ADDR_BITS-1:0]  count_macro_addr;
  logic [COUNT_WORD_BITS-1:0]  count_data;
  logic                        subseq_ce;
  logic                        subseq_we;
  logic [SUBSEQ_ADDR_BITS-1:0] subseq_macro_addr;
  logic [SUBSEQ_WORD_BITS-1:0] subseq_data;
  logic [COUNT_WORD_BITS-1:0]  word_in;
  logic [COUNT_WORD_BITS-1:0]  word;
  logic [7:0]                  slice_select;

  logic [4:0] chain;

  // ring
  ess_accountant u_accountant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (chain[0]),
    .start           (start),
    .shell           (shell),
    .below_total     (below_total),
    .advance         (advance),
    .count_read      (count_read),
    .count_addr      (count_addr),
    .fetched_valid   (fetched_valid),
    .fetched_last    (fetched_last),
    .fetched_budget  (fetched_budget),
    .decided_valid   (decided_valid),
    .decided_segment (decided_segment),
    .bound_err       (bound_err)
  );

  ess_unranker u_unranker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (chain[0]),
    .scan_out       (chain[1]),
    .word_in        (word_in),
    .index          (index),
    .advance        (advance),
    .fetched_valid  (fetched_valid),
    .fetched_last   (fetched_last),
    .fetched_budget (fetched_budget),
    .word           (word),
    .shell          (shell),
    .below_total    (below_total),
    .parity_err     (count_parity_err),
    .rank           (rank),
    .rank_shell     (rank_shell)
  );

  // subsequence read and reordering
  ess_table_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (chain[1]),
    .scan_out        (chain[2]),
    .decided_valid   (decided_valid),
    .decided_segment (decided_segment),
    .rank            (rank),
    .rank_shell      (rank_shell),
    .subseq_read     (subseq_read),
    .subseq_addr     (subseq_addr),
    .subseq_data     (subseq_data),
    .last_reading    (last_reading),
    .field_valid     (field_valid),
    .field_segment   (field_segment),
    .field           (field),
    .parity_err      (subseq_parity_err)
  );

  ess_assembler u_assembler (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (chain[2]),
    .scan_out      (chain[3]),
    .last_reading  (last_reading),
    .field_valid   (field_valid),
    .field_segment (field_segment),
    .field         (field),
    .amp           (amp)
  );

  // Share the macro ports. The table port and BIST drive them only while the
  // engine is idle, so their enable alone selects them.
  assign count_ce = count_read || ext_count_ce;
  assign count_we = ext_count_ce && ext_we;
  assign count_macro_addr = ext_count_ce ? ext_addr[COUNT_ADDR_BITS-1:0] : count_addr;
  assign subseq_ce = subseq_read || ext_subseq_ce;
  assign subseq_we = ext_subseq_ce && ext_we;
  assign subseq_macro_addr = ext_subseq_ce ? ext_addr : subseq_addr;

  ess_count_ram u_count_ram (
    .clk   (clk),
    .ce    (count_ce),
    .we    (count_we),
    .addr  (count_macro_addr),
    .wdata (ext_wdata),
    .rdata (count_data)
  );

  ess_subseq_ram u_subseq_ram (
    .clk   (clk),
    .ce    (subseq_ce),
    .we    (subseq_we),
    .addr  (subseq_macro_addr),
    .wdata (ext_wdata[SUBSEQ_WORD_BITS-1:0]),
    .rdata (subseq_data)
  );

  // A fetch from the subsequence table passes through the count read register.
  // The port holds ext_fetch_subseq while it gathers the slices, and no macro
  // reads in that time, so the read register keeps the fetched word.
  assign word_in = {count_data[COUNT_WORD_BITS-1:SUBSEQ_WORD_BITS],
                    ext_fetch_subseq ? subseq_data : count_data[SUBSEQ_WORD_BITS-1:0]};

  // Step a one-hot slice select from the port's gather pulse. One-hot keeps
  // the select off the path to the port, which crosses the lane.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slice_select <= 8'd0;
    else if (scan_en)
      slice_select <= {slice_select[6:0], chain[3]};
    else
      slice_select <= {slice_select[6:0], ext_gather};

  assign chain[4] = slice_select[7];

  // drive one slice to the port, 0 unless this engine is being fetched
  always_comb begin
    fetch_slice = '0;
    for (int k = 0; k < 8; k++)
      if (slice_select[k])
        fetch_slice = fetch_slice | word[SLICE_BITS*k +: SLICE_BITS];
  end

  // BIST compares, one stage after each read register
  always_ff @(posedge clk)
    if (scan_en)
      {count_zero, count_one, subseq_zero, subseq_one} <= {count_one, subseq_zero, subseq_one, chain[4]};
    else begin
      count_zero <= ~|word;
      count_one <= &word;
      subseq_zero <= ~|subseq_data;
      subseq_one <= &subseq_data;
    end

  assign scan_out = count_zero;

endmodule
