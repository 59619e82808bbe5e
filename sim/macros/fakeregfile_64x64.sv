// ------------------------------------------------------------------
// fakeregfile_64x64.sv   Simulation model of the 64x64 register file
// ------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;

  logic [63:0] mem [WORDS];

  // write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      if (^waddr_in === 1'bx) begin
        for (int i = 0; i < WORDS; i++) begin
          mem[i] <= 'x;
        end
      end
      else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
    else if (wen_in !== 1'b0) begin
      for (int i = 0; i < WORDS; i++) begin
        mem[i] <= 'x;
      end
    end
  end

  // read port
  // A read and a write of one address at one edge return the old word,
  // because the write lands in the nonblocking region after the read.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
