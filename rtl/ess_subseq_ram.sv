// Subsequence table macro

module ess_subseq_ram
  import ess_pkg::*;
(
  input  logic                        clk,
  input  logic                        ce,
  input  logic                        we,
  input  logic [SUBSEQ_ADDR_BITS-1:0] addr,
  input  logic [SUBSEQ_WORD_BITS-1:0] wdata,
  output logic [SUBSEQ_WORD_BITS-1:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
