// ------------------------------------------------------------------
// fakeram7_256x32.sv   Simulation model of the 256x32 SRAM
// ------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  localparam int WORDS = 256;

  logic [31:0] mem [WORDS];

  // Unlike the kit's model, a write replaces the whole word. The read
  // data after a write is undefined, so the design must not use it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (int i = 0; i < WORDS; i++) begin
          mem[i] <= 'x;
        end
      end
      else begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= 'x;
    end
    else if (ce_in !== 1'b0) begin
      // Unknown enables corrupt the output and any word that may be written.
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < WORDS; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
