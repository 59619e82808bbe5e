// ------------------------------------------------------------------
// l1d_reset_reg.sv   Registered synchronous reset
// ------------------------------------------------------------------

module l1d_reset_reg (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
