// ------------------------------------------------------------------
// l1d_lru.sv   LRU order of the four ways per set
// ------------------------------------------------------------------

module l1d_lru (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       touch_valid,
  input  logic [5:0] touch_set,
  input  logic [1:0] touch_way,

  input  logic       query_valid,
  input  logic [5:0] query_set,
  output logic [3:0] recent_over [4]
);

  // One bit per pair of ways (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), set
  // when the first way of the pair was used after the second.
  logic [5:0] order [64];

  function automatic logic [5:0] touched(input logic [5:0] bits, input logic [1:0] way);
    touched = bits;
    case (way)
      2'd0: begin
        touched[0] = 1'b1;
        touched[1] = 1'b1;
        touched[2] = 1'b1;
      end
      2'd1: begin
        touched[0] = 1'b0;
        touched[3] = 1'b1;
        touched[4] = 1'b1;
      end
      2'd2: begin
        touched[1] = 1'b0;
        touched[3] = 1'b0;
        touched[5] = 1'b1;
      end
      default: begin
        touched[2] = 1'b0;
        touched[4] = 1'b0;
        touched[5] = 1'b0;
      end
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        order[s] <= 6'd0;
      end
    end
    else if (touch_valid) begin
      order[touch_set] <= touched(order[touch_set], touch_way);
    end
  end

  // The order of the set is read one cycle ahead of its use, with the
  // touch written at the same edge applied.
  logic [5:0] row;
  logic [5:0] bits;

  assign row = (touch_valid && touch_set == query_set) ? touched(order[query_set], touch_way) : order[query_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits <= 6'd0;
    end
    else if (query_valid) begin
      bits <= row;
    end
  end

  // recent_over[w][v]: way v was used after way w
  always_comb begin
    recent_over[0] = {~bits[2], ~bits[1], ~bits[0], 1'b0};
    recent_over[1] = {~bits[4], ~bits[3], 1'b0, bits[0]};
    recent_over[2] = {~bits[5], 1'b0, bits[3], bits[1]};
    recent_over[3] = {1'b0, bits[5], bits[4], bits[2]};
  end

endmodule
