// Lane memory BIST, March C-

module ess_lane_bist
  import ess_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_CHAINS-1:0]      scan_in,
  output logic [LANE_CHAINS-1:0]      scan_out,

  // control and results
  input  logic                        bist_start,
  output logic                        bist_busy,
  output logic [LANE_MACROS-1:0]      bist_done,
  output logic [LANE_MACROS-1:0]      bist_fail,

  // compares from the engines, one cycle after each read register
  input  logic [ENGINES-1:0]          count_zero,
  input  logic [ENGINES-1:0]          count_one,
  input  logic [ENGINES-1:0]          subseq_zero,
  input  logic [ENGINES-1:0]          subseq_one,

  // macro access, broadcast to every engine
  output logic                        count_ce,
  output logic                        subseq_ce,
  output logic                        we,
  output logic [SUBSEQ_ADDR_BITS-1:0] addr,
  output logic                        wbit
);

  // March C- elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
  // down(r1,w0); up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  localparam int SUBSEQ_LATENCY = 3;
  localparam int COUNT_LATENCY = 4;

  logic                        start;
  logic                        running;
  logic [2:0]                  element;
  logic [SUBSEQ_ADDR_BITS-1:0] position;
  logic                        second;
  logic [COUNT_LATENCY-1:0]    check;
  logic [COUNT_LATENCY-1:0]    check_count;
  logic [COUNT_LATENCY-1:0]    expect_one;
  logic [2:0]                  drain;

  logic                        two_ops;
  logic                        down;
  logic                        writing;
  logic                        value;
  logic                        element_end;
  logic [LANE_MACROS-1:0]      fitted;
  logic [LANE_MACROS-1:0]      mismatch;

  // decode the operation in this cycle
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign down = element == 3'd3 || element == 3'd4;
  assign writing = element == 3'd0 || second;
  assign value = writing ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign element_end = (!two_ops || second) && position == (down ? '0 : '1);

  // macros of the fitted engines
  always_comb begin
    fitted = '0;
    for (int e = 0; e < ENGINES; e++) begin
      fitted[e] = 1'b1;
      fitted[MAX_ENGINES + e] = 1'b1;
    end
  end

  // compare the returned words with the expected background
  always_comb begin
    mismatch = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (check_count[COUNT_LATENCY-1])
        mismatch[e] = expect_one[COUNT_LATENCY-1] ? !count_one[e] : !count_zero[e];
      if (check[SUBSEQ_LATENCY-1])
        mismatch[MAX_ENGINES + e] = expect_one[SUBSEQ_LATENCY-1] ? !subseq_one[e] : !subseq_zero[e];
    end
  end

  // scan order, interleaved over the lane chains
  localparam int DATA_BITS = SUBSEQ_ADDR_BITS + 1 + 1 + COUNT_LATENCY;
  localparam int CONTROL_BITS = 1 + 1 + 3 + SUBSEQ_ADDR_BITS + 1 + 3 + 1 + 2 * COUNT_LATENCY + 1 + 1
                              + 2 * LANE_MACROS;

  logic [DATA_BITS-1:0]    data_chain;
  logic [CONTROL_BITS-1:0] control_chain;
  logic [LANE_CHAINS-1:0]  middle;

  assign data_chain = {addr, wbit, we, expect_one};
  assign control_chain = {start, running, element, position, second, drain, bist_busy,
                          check, check_count, count_ce, subseq_ce, bist_done, bist_fail};

  always_comb
    for (int c = 0; c < LANE_CHAINS; c++) begin
      middle[c] = data_chain[c + LANE_CHAINS * ((DATA_BITS - 1 - c) / LANE_CHAINS)];
      scan_out[c] = control_chain[c + LANE_CHAINS * ((CONTROL_BITS - 1 - c) / LANE_CHAINS)];
    end

  // operation registers and the expected background
  always_ff @(posedge clk)
    if (scan_en)
      {addr, wbit, we, expect_one} <= {data_chain[DATA_BITS-LANE_CHAINS-1:0], scan_in};
    else begin
      addr <= position;
      wbit <= value;
      we <= writing;
      expect_one <= {expect_one[COUNT_LATENCY-2:0], value};
    end

  // sequencer and results
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      position <= '0;
      second <= 1'b0;
      drain <= 3'd0;
      bist_busy <= 1'b0;
      check <= '0;
      check_count <= '0;
      count_ce <= 1'b0;
      subseq_ce <= 1'b0;
      bist_done <= '0;
      bist_fail <= '0;
    end else if (scan_en)
      {start, running, element, position, second, drain, bist_busy,
       check, check_count, count_ce, subseq_ce, bist_done, bist_fail}
        <= {control_chain[CONTROL_BITS-LANE_CHAINS-1:0], middle};
    else begin
      start <= bist_start;

      // issue one operation a cycle; the count tables take addresses below 64
      count_ce <= running && position < SUBSEQ_ADDR_BITS'(COUNT_WORDS);
      subseq_ce <= running;
      check <= {check[COUNT_LATENCY-2:0], running && !writing};
      check_count <= {check_count[COUNT_LATENCY-2:0], running && !writing && position < SUBSEQ_ADDR_BITS'(COUNT_WORDS)};

      if (bist_start)
        bist_busy <= 1'b1;

      if (start) begin
        running <= 1'b1;
        element <= 3'd0;
        position <= '0;
        second <= 1'b0;
        bist_done <= '0;
        bist_fail <= '0;
      end else if (running) begin
        second <= two_ops && !second;
        if (element_end) begin
          element <= element + 3'd1;
          position <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            drain <= 3'(COUNT_LATENCY);
          end
        end else if (!two_ops || second)
          position <= down ? position - 1'b1 : position + 1'b1;
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          bist_done <= fitted;
          bist_busy <= 1'b0;
        end
      end

      if (!start)
        bist_fail <= bist_fail | mismatch;
    end

endmodule
