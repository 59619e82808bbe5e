// ------------------------------------------------------------------
// l1d_sram_512x128.sv   Wrapper of a shape the kit lacks
// ------------------------------------------------------------------

// scripts/derive_memories.tcl must fail on this folder.
module l1d_sram_512x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [8:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_512x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
