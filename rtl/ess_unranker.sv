// Top-level unranker

module ess_unranker
  import ess_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       scan_in,
  output logic                       scan_out,

  // ring
  input  logic [COUNT_WORD_BITS-1:0] word_in,
  input  logic [INDEX_BITS-1:0]      index,
  input  logic                       advance,
  input  logic                       fetched_valid,
  input  logic                       fetched_last,
  input  logic [BUDGET_BITS-1:0]     fetched_budget,
  output logic [COUNT_WORD_BITS-1:0] word,
  output logic [2:0]                 shell,
  output logic                       below_total,
  output logic                       parity_err,

  // decided segment, to the table reader
  output logic [SHELL_SIZE_BITS-1:0] rank,
  output logic [2:0]                 rank_shell
);

  localparam int WIDE_BITS = COUNT_FIELD_BITS;
  localparam int HIGH_BITS = INDEX_BITS - SHELL_SIZE_BITS;

  logic [INDEX_BITS-1:0] enter_remainder;
  logic [INDEX_BITS-1:0] fetched_remainder;
  logic [INDEX_BITS-1:0] compared_remainder;
  logic [INDEX_BITS-1:0] compared_prefix;

  logic [WIDE_BITS-1:0]  prefix [1:SHELLS-1];
  logic [WIDE_BITS-1:0]  total;
  logic [WIDE_BITS-1:0]  remainder_wide;
  logic [HIGH_BITS-1:0]  remainder_high;
  logic [2:0]            last_total;
  logic [SHELLS-1:1]     reached;
  logic                  below;
  logic [2:0]            count;
  logic [INDEX_BITS-1:0] selected_prefix;
  logic [COUNT_PARITY_BITS-1:0] parity_groups;
  logic [COUNT_PARITY_BITS-1:0] parity_flags;
  logic [INDEX_BITS-1:0] difference;

  // split the count word
  always_comb
    for (int k = 1; k < SHELLS; k++)
      prefix[k] = word[WIDE_BITS*(k-1) +: WIDE_BITS];

  assign total = word[WIDE_BITS*(SHELLS-1) +: WIDE_BITS];
  assign remainder_wide = WIDE_BITS'(fetched_remainder);
  assign remainder_high = fetched_remainder[INDEX_BITS-1:SHELL_SIZE_BITS];

  // Segment 4 reads no word: its prefix counts are 256 c and its total is
  // 256 min(b+1, 5), so compare the remainder's upper bits with c instead.
  assign last_total = (fetched_budget >= BUDGET_BITS'(SHELLS - 1)) ? 3'(SHELLS) : 3'(fetched_budget) + 3'd1;

  always_comb begin
    for (int k = 1; k < SHELLS; k++)
      if (fetched_last)
        reached[k] = remainder_high >= HIGH_BITS'(k);
      else
        reached[k] = remainder_wide >= prefix[k];
    if (fetched_last)
      below = remainder_high < HIGH_BITS'(last_total);
    else
      below = remainder_wide < total;
  end

  // shell = number of prefix counts at or below the remainder
  always_comb begin
    count = 3'd0;
    for (int k = 1; k < SHELLS; k++)
      count = count + 3'(reached[k]);
  end

  always_comb begin
    selected_prefix = '0;
    if (fetched_last)
      selected_prefix = INDEX_BITS'({count, 8'h00});
    else
      for (int k = 1; k < SHELLS; k++)
        if (count == 3'(k))
          selected_prefix = prefix[k][INDEX_BITS-1:0];
  end

  // check the count word's parity
  always_comb begin
    parity_groups = word[COUNT_DATA_BITS +: COUNT_PARITY_BITS];
    for (int j = 0; j < COUNT_DATA_BITS; j++)
      parity_groups[j % COUNT_PARITY_BITS] = parity_groups[j % COUNT_PARITY_BITS] ^ word[j];
  end

  // remainder left for the next segment
  assign difference = compared_remainder - compared_prefix;

  // scan order
  localparam int DATA_BITS = COUNT_WORD_BITS + 4 * INDEX_BITS + 3 + 1 + SHELL_SIZE_BITS + 3;

  logic [DATA_BITS-1:0] data_chain;

  assign data_chain = {word, enter_remainder, fetched_remainder, compared_remainder,
                       compared_prefix, shell, below_total, rank, rank_shell};
  assign scan_out = parity_err;

  // count read register, compare and subtract stages
  always_ff @(posedge clk)
    if (scan_en)
      {word, enter_remainder, fetched_remainder, compared_remainder,
       compared_prefix, shell, below_total, rank, rank_shell} <= {data_chain[DATA_BITS-2:0], scan_in};
    else begin
      word <= word_in;
      enter_remainder <= advance ? INDEX_BITS'(difference[INDEX_BITS-1:SHELL_SIZE_BITS]) : index;
      fetched_remainder <= enter_remainder;
      compared_remainder <= fetched_remainder;
      compared_prefix <= selected_prefix;
      shell <= count;
      below_total <= below;
      rank <= difference[SHELL_SIZE_BITS-1:0];
      rank_shell <= shell;
    end

  // Register the parity groups before the event, to keep the check off
  // the compare stage's critical paths.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parity_flags <= '0;
      parity_err <= 1'b0;
    end else if (scan_en)
      {parity_flags, parity_err} <= {data_chain[DATA_BITS-1], parity_flags};
    else begin
      parity_flags <= (fetched_valid && !fetched_last) ? parity_groups : '0;
      parity_err <= |parity_flags;
    end

endmodule
