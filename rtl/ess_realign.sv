// Lane amplitude realignment

module ess_realign #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [95:0] amp_in,
  output logic [95:0] amp_out
);

  // The spine stage and 3 - LANE more registers bring every lane to the
  // timing of lane 3.
  localparam int STAGES = 4 - LANE;
  localparam int WIDTH = 96 * STAGES;

  logic [WIDTH-1:0] stage_q;

  // shift through the stages
  always_ff @(posedge clk)
    if (scan_en)
      stage_q <= {stage_q[WIDTH-17:0], scan_in};
    else begin
      for (int s = STAGES - 1; s > 0; s--)
        stage_q[96*s +: 96] <= stage_q[96*(s-1) +: 96];
      stage_q[95:0] <= amp_in;
    end

  assign amp_out = stage_q[WIDTH-1 -: 96];
  assign scan_out = stage_q[WIDTH-1 -: 16];
endmodule
