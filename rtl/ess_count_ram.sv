// Count table macro

module ess_count_ram
  import ess_pkg::*;
(
  input  logic                       clk,
  input  logic                       ce,
  input  logic                       we,
  input  logic [COUNT_ADDR_BITS-1:0] addr,
  input  logic [COUNT_WORD_BITS-1:0] wdata,
  output logic [COUNT_WORD_BITS-1:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
