// ------------------------------------------------------------------
// l1d_axi_clock.sv   AXI clock enable register and gate
// ------------------------------------------------------------------

module l1d_axi_clock (
  input  logic clk,
  input  logic clk_axi_en,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_edge_next
);

  logic enable_q;

  // The enable register has no reset, so axi_clk keeps running while
  // the core domain is in reset.
  always_ff @(posedge clk) begin
    enable_q <= clk_axi_en;
  end

  l1d_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  assign axi_edge_next = enable_q;

endmodule
