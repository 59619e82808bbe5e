// ------------------------------------------------------------------
// l1d_checkpoint.sv   Checkpoint barrier and establishment
// ------------------------------------------------------------------

module l1d_checkpoint #(
  parameter int CW = 5
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_next,
  input  logic           flush,

  input  logic           commit,
  input  logic [CW-1:0]  sb_unissued,
  input  logic [CW-1:0]  sb_unlanded,
  input  logic           store_issue,
  input  logic           store_land,
  input  logic           update_idle,
  input  logic           all_written,

  output logic           pending,
  output logic           pending_next,
  output logic           store_block,
  output logic           clear,
  output logic           established,
  output logic           ckpt_valid,
  output logic           ckpt_valid_next
);

  // The stores in the buffer when the checkpoint leaves CMP are exactly
  // the older ones, so the barrier counts them down.
  logic [CW-1:0] older_unissued;
  logic [CW-1:0] older_unlanded;
  logic          pending_q;
  logic          established_q;
  logic          ckpt_valid_q;
  logic          establish;

  assign establish = pending_q & (older_unlanded == '0) & update_idle;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_q      <= 1'b0;
      older_unissued <= '0;
      older_unlanded <= '0;
    end
    else if (commit) begin
      pending_q      <= 1'b1;
      older_unissued <= sb_unissued - CW'(store_issue);
      older_unlanded <= sb_unlanded - CW'(store_land);
    end
    else begin
      if (establish) begin
        pending_q <= 1'b0;
      end
      if (store_issue && older_unissued != '0) begin
        older_unissued <= older_unissued - 1'b1;
      end
      if (store_land && older_unlanded != '0) begin
        older_unlanded <= older_unlanded - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      established_q <= 1'b0;
      ckpt_valid_q  <= 1'b0;
    end
    else begin
      established_q <= establish & ~flush;
      if (establish && !flush && all_written) begin
        ckpt_valid_q <= 1'b1;
      end
    end

    // The port flops clear at the first edge that samples rst_n low, one
    // edge ahead of rst_n, so the outputs need no gate with the reset.
    if (!rst_n_next) begin
      established_q <= 1'b0;
    end
  end

  // The log, pins and logged bits are cleared at the establishing edge,
  // while the barrier still holds every younger store.
  assign clear        = establish & ~flush;
  assign pending_next = (commit | (pending_q & ~establish)) & ~flush;
  assign pending      = pending_q;
  assign store_block = pending_q & (older_unissued == '0);
  assign established = established_q;
  assign ckpt_valid  = ckpt_valid_q;

  // A retry that starts at the establishing edge returns to this checkpoint,
  // so its start sees the first full checkpoint as valid already.
  assign ckpt_valid_next = ckpt_valid_q | (clear & all_written);

endmodule
