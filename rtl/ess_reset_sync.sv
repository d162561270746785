// Reset synchronizer

module ess_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  output logic rst_sync_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end
    else if (scan_en) begin
      first <= scan_in;
      second <= first;
    end
    else begin
      first <= 1'b1;
      second <= first;
    end

  // Hand the pin straight through in test mode, so a shifted pattern never fires a reset
  ess_test_mux u_test_select (
    .functional (second),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (rst_sync_n)
  );
  assign scan_out = second;

endmodule
