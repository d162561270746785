// Two-flop synchronizer

module ess_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end
    else if (scan_en) begin
      meta <= scan_in;
      q <= meta;
    end
    else begin
      meta <= d;
      q <= meta;
    end

  assign scan_out = q;

endmodule
