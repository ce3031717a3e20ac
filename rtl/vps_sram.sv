// One 256x128 single-port SRAM macro.
module vps_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The caller drives every input from a flop placed at the macro and
  // captures rdata in a flop, because clk to rd_out takes about a quarter of
  // the period. rdata is valid only in the cycle after a read.
  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
