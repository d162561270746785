// Subsequence table reader

module ess_table_reader
  import ess_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_in,
  output logic                        scan_out,

  // decided segment
  input  logic                        decided_valid,
  input  logic [2:0]                  decided_segment,
  input  logic [SHELL_SIZE_BITS-1:0]  rank,
  input  logic [2:0]                  rank_shell,

  // subsequence macro
  output logic                        subseq_read,
  output logic [SUBSEQ_ADDR_BITS-1:0] subseq_addr,
  input  logic [SUBSEQ_WORD_BITS-1:0] subseq_data,

  // selected segment
  output logic                        last_reading,
  output logic                        field_valid,
  output logic [2:0]                  field_segment,
  output logic [SEGMENT_BITS-1:0]     field,
  output logic                        parity_err
);

  logic                          reading_valid;
  logic [2:0]                    reading_segment;
  logic [2:0]                    reading_shell;
  logic [SEGMENT_BITS-1:0]       selected;
  logic [SUBSEQ_PARITY_BITS-1:0] parity_groups;

  assign subseq_read = decided_valid;
  assign subseq_addr = rank;
  assign last_reading = reading_valid && reading_segment == 3'(SEGMENTS - 1);

  // pick the shell's field
  always_comb begin
    selected = '0;
    for (int h = 0; h < SHELLS; h++)
      if (reading_shell == 3'(h))
        selected = subseq_data[SEGMENT_BITS*h +: SEGMENT_BITS];
  end

  // check the word's parity
  always_comb begin
    parity_groups = subseq_data[SUBSEQ_DATA_BITS +: SUBSEQ_PARITY_BITS];
    for (int j = 0; j < SUBSEQ_DATA_BITS; j++)
      parity_groups[j % SUBSEQ_PARITY_BITS] = parity_groups[j % SUBSEQ_PARITY_BITS] ^ subseq_data[j];
  end

  // scan order
  localparam int DATA_BITS = 3 + SEGMENT_BITS;
  localparam int CONTROL_BITS = 1 + 3 + 1 + 3 + 1;

  logic [DATA_BITS-1:0]    data_chain;
  logic [CONTROL_BITS-1:0] control_chain;

  assign data_chain = {reading_shell, field};
  assign control_chain = {reading_valid, reading_segment, field_valid, field_segment, parity_err};
  assign scan_out = control_chain[CONTROL_BITS-1];

  // read and select
  always_ff @(posedge clk)
    if (scan_en)
      {reading_shell, field} <= {data_chain[DATA_BITS-2:0], scan_in};
    else begin
      reading_shell <= rank_shell;
      field <= selected;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading_valid <= 1'b0;
      reading_segment <= 3'd0;
      field_valid <= 1'b0;
      field_segment <= 3'd0;
      parity_err <= 1'b0;
    end else if (scan_en)
      {reading_valid, reading_segment, field_valid, field_segment, parity_err}
        <= {control_chain[CONTROL_BITS-2:0], data_chain[DATA_BITS-1]};
    else begin
      reading_valid <= decided_valid;
      reading_segment <= decided_segment;
      field_valid <= reading_valid;
      field_segment <= reading_segment;
      parity_err <= reading_valid && |parity_groups;
    end

endmodule
