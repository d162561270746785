// Energy accountant

module ess_accountant
  import ess_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       scan_in,
  output logic                       scan_out,

  // ring
  input  logic                       start,
  input  logic [2:0]                 shell,
  input  logic                       below_total,
  output logic                       advance,
  output logic                       count_read,
  output logic [COUNT_ADDR_BITS-1:0] count_addr,
  output logic                       fetched_valid,
  output logic                       fetched_last,
  output logic [BUDGET_BITS-1:0]     fetched_budget,

  // decided segment, to the table reader
  output logic                       decided_valid,
  output logic [2:0]                 decided_segment,
  output logic                       bound_err
);

  localparam logic [2:0] LAST_SEGMENT = 3'(SEGMENTS - 1);

  logic                   enter_valid;
  logic [2:0]             enter_segment;
  logic [BUDGET_BITS-1:0] enter_budget;
  logic [2:0]             fetched_segment;
  logic                   compared_valid;
  logic [2:0]             compared_segment;
  logic [BUDGET_BITS-1:0] compared_budget;

  logic                   next_valid;
  logic [2:0]             next_segment;
  logic [BUDGET_BITS-1:0] next_budget;
  logic [BUDGET_BITS-1:0] spent_budget;
  logic                   over_budget;

  // step the budget of the decided segment
  assign spent_budget = compared_budget - BUDGET_BITS'(shell);
  assign over_budget = BUDGET_BITS'(shell) > compared_budget;

  // continue a job, or start the next one in the slot its segment 4 left
  assign advance = compared_valid && compared_segment != LAST_SEGMENT;

  always_comb begin
    if (advance) begin
      next_valid = 1'b1;
      next_segment = compared_segment + 3'd1;
      next_budget = spent_budget;
    end else begin
      next_valid = start;
      next_segment = 3'd0;
      next_budget = BUDGET_MAX;
    end
  end

  // Segment 4 has no count word, so its slot leaves the macro idle.
  assign count_read = next_valid && next_segment != LAST_SEGMENT;
  assign count_addr = {next_segment[1:0], next_budget};

  assign fetched_last = fetched_segment == LAST_SEGMENT;

  // scan order
  localparam int DATA_BITS = 3 * BUDGET_BITS;
  localparam int CONTROL_BITS = 17;

  logic [DATA_BITS-1:0]    data_chain;
  logic [CONTROL_BITS-1:0] control_chain;

  assign data_chain = {enter_budget, fetched_budget, compared_budget};
  assign control_chain = {enter_valid, enter_segment, fetched_valid, fetched_segment,
                          compared_valid, compared_segment, decided_valid, decided_segment,
                          bound_err};
  assign scan_out = control_chain[CONTROL_BITS-1];

  // budget pipeline
  always_ff @(posedge clk)
    if (scan_en)
      {enter_budget, fetched_budget, compared_budget} <= {data_chain[DATA_BITS-2:0], scan_in};
    else begin
      enter_budget <= next_budget;
      fetched_budget <= enter_budget;
      compared_budget <= fetched_budget;
    end

  // segment tokens and the bound check
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enter_valid <= 1'b0;
      enter_segment <= 3'd0;
      fetched_valid <= 1'b0;
      fetched_segment <= 3'd0;
      compared_valid <= 1'b0;
      compared_segment <= 3'd0;
      decided_valid <= 1'b0;
      decided_segment <= 3'd0;
      bound_err <= 1'b0;
    end else if (scan_en)
      {enter_valid, enter_segment, fetched_valid, fetched_segment,
       compared_valid, compared_segment, decided_valid, decided_segment,
       bound_err} <= {control_chain[CONTROL_BITS-2:0], data_chain[DATA_BITS-1]};
    else begin
      enter_valid <= next_valid;
      enter_segment <= next_segment;
      fetched_valid <= enter_valid;
      fetched_segment <= enter_segment;
      compared_valid <= fetched_valid;
      compared_segment <= fetched_segment;
      decided_valid <= compared_valid;
      decided_segment <= compared_segment;
      bound_err <= compared_valid && (!below_total || over_budget);
    end

endmodule
