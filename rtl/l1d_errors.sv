// ------------------------------------------------------------------
// l1d_errors.sv   Error events, injection and status image
// ------------------------------------------------------------------

module l1d_errors
  import l1d_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_next,

  // injection setting from the control space
  input  logic [1:0]     inject_mode,
  input  logic [2:0]     inject_target,
  input  logic           evt_inject_taken,
  input  logic           axi_edge_next,
  output logic           inject_load,
  output logic           inject_line,
  output logic           inject_store,
  output logic           inject_replay,
  output logic           inject_tag,
  output logic           inject_double,
  input  logic           taken_load,
  input  logic           load_pending,
  input  logic           taken_line,
  input  logic           taken_store,
  input  logic           taken_replay,
  input  logic           taken_tag,

  // error sources
  input  logic           single_load,
  input  logic           single_store,
  input  logic           double_load,
  input  logic           double_store,
  input  logic           double_replay,
  input  logic           double_line,
  input  logic           tag_parity,
  input  logic           log_parity,
  input  logic           no_checkpoint,
  input  logic           rollback,

  // status sources
  input  logic           busy,
  input  logic           thresh_reached,
  input  logic           ckpt_valid,
  input  logic           xi_held,
  input  logic [7:0]     log_store,
  input  logic [6:0]     log_reg,

  // outputs
  output logic           rty_ckpt_req,
  output logic           rty_err_ce,
  output logic           rty_err_ue,
  output logic           rty_fatal,
  output logic           ce_pulse,
  output logic           ue_pulse,
  output logic           fatal_pulse,
  output logic           rollback_pulse,
  output logic           inject_taken_pulse,
  output logic [31:0]    status
);

  // ----------------------------------------------------------------
  // Injection
  // ----------------------------------------------------------------

  // After an injection the setting is ignored until the control space
  // has taken the event and cleared MODE. The selects feed the tag parity
  // and the way select late in their cycle, so the reset, with its large
  // fanout, is kept out of them. An injection taken in the first reset
  // cycle changes only state that the reset clears.
  logic inject_used;
  logic armed;
  logic taken;

  assign armed = ((inject_mode == 2'd1) | (inject_mode == 2'd2)) & ~inject_used;
  assign taken = taken_load | taken_line | taken_store | taken_replay | taken_tag;

  assign inject_load   = armed & (inject_target == INJECT_LOAD) & ~load_pending;
  assign inject_store  = armed & (inject_target == INJECT_STORE);
  assign inject_line   = armed & (inject_target == INJECT_CASTOUT);
  assign inject_replay = armed & (inject_target == INJECT_REPLAY);
  assign inject_tag    = armed & (inject_target == INJECT_TAG);
  assign inject_double = inject_mode == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used        <= 1'b0;
      inject_taken_pulse <= 1'b0;
    end
    else begin
      inject_taken_pulse <= taken;
      if (taken) begin
        inject_used <= 1'b1;
      end
      else if (evt_inject_taken && axi_edge_next) begin
        inject_used <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  // Uncorrectable errors that no retry can undo raise rty_fatal and count
  // as UE as well. A load error is left to the core, and a retry without a
  // checkpoint is fatal without being an error.
  logic fatal_event;
  logic ue_fatal;
  logic fatal_q;

  assign ue_fatal    = double_store | double_replay | double_line | tag_parity | log_parity;
  assign fatal_event = ue_fatal | no_checkpoint;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rty_err_ce     <= 1'b0;
      rty_err_ue     <= 1'b0;
      fatal_q        <= 1'b0;
      ce_pulse       <= 1'b0;
      ue_pulse       <= 1'b0;
      fatal_pulse    <= 1'b0;
      rollback_pulse <= 1'b0;
      rty_ckpt_req   <= 1'b0;
    end
    else begin
      rty_err_ce     <= single_load | single_store;
      rty_err_ue     <= double_load | ue_fatal;
      fatal_q        <= fatal_q | fatal_event;
      ce_pulse       <= single_load | single_store;
      ue_pulse       <= double_load | ue_fatal;
      fatal_pulse    <= fatal_event;
      rollback_pulse <= rollback;
      rty_ckpt_req   <= thresh_reached | xi_held;
    end

    // The port flops clear at the first edge that samples rst_n low, one
    // edge ahead of rst_n, so the outputs need no gate with the reset.
    if (!rst_n_next) begin
      rty_err_ce   <= 1'b0;
      rty_err_ue   <= 1'b0;
      fatal_q      <= 1'b0;
      rty_ckpt_req <= 1'b0;
    end
  end

  assign rty_fatal = fatal_q;

  // ----------------------------------------------------------------
  // Status image
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 32'd0;
    end
    else begin
      status <= {9'd0, log_reg, log_store, 3'd0, xi_held, ckpt_valid, rty_ckpt_req, fatal_q, busy};
    end
  end

endmodule
