// ------------------------------------------------------------------
// l1d_retry_seq.sv   Retry, log replay and register restore
// ------------------------------------------------------------------

module l1d_retry_seq
  import l1d_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_next,
  input  logic           scan_en,

  // retry starts
  input  logic           rty_req,
  input  logic           retry_start,
  input  logic           rollback_log_full,
  input  logic           rollback_no_victim,
  input  logic           xi_held,
  input  logic [15:0]    hold_limit,

  // quiet conditions
  input  logic           store_pipe_idle,
  input  logic           update_idle,
  input  logic           l2_idle,
  input  logic           ckpt_valid,

  // log
  input  logic [7:0]     store_count,
  input  logic [6:0]     reg_count,
  output logic           log_read_valid,
  output logic [7:0]     log_read_index,
  input  logic [63:0]    log_read_data,
  input  logic [7:0]     log_read_check,
  input  logic           log_read_type,
  input  logic [11:0]    log_read_location,
  input  logic           log_read_parity_error,

  // memory entries through the store pipeline
  output logic           replay_valid,
  output logic [1:0]     replay_way,
  output logic [5:0]     replay_set,
  output logic [2:0]     replay_qw,
  output logic           replay_dw,
  output logic [63:0]    replay_data,
  output logic [7:0]     replay_check,
  input  logic           replay_issue,

  // register entries and restore stream
  output logic           replay_write,
  output logic [5:0]     replay_number,
  output logic [63:0]    replay_reg_data,
  output logic           stream_start,
  input  logic           stream_done,

  // state
  output logic           retry_now,
  output logic           flush,
  output logic           drained,
  output logic           busy,
  output logic           done,
  output logic           forward,
  output logic           finish,
  output logic           rollback_event,
  output logic           fatal_no_ckpt,
  output logic           fatal_log
);

  typedef enum logic [2:0] {
    RTY_IDLE,
    RTY_DRAIN,
    RTY_MEM,
    RTY_REG,
    RTY_SETTLE,
    RTY_STREAM,
    RTY_DONE
  } rty_state_t;

  rty_state_t state;
  logic       busy_q;
  logic       done_q;
  logic       done_port_q;
  logic       forward_q;
  logic       flush_q;
  logic       skip_q;
  logic       block_started_q;

  // ----------------------------------------------------------------
  // XI hold limit
  // ----------------------------------------------------------------

  logic [15:0] hold_count;
  logic        hold_expired;

  always_ff @(posedge clk) begin
    if (!rst_n || !xi_held) begin
      hold_count <= 16'd0;
    end
    else if (!busy_q && hold_count != 16'hFFFF) begin
      hold_count <= hold_count + 16'd1;
    end
  end

  assign hold_expired = xi_held & ~busy_q & (hold_count >= hold_limit);

  // ----------------------------------------------------------------
  // Start
  // ----------------------------------------------------------------

  logic rollback;

  assign rollback       = rollback_log_full | rollback_no_victim | hold_expired;
  assign retry_now      = rst_n & ~busy_q & (rty_req | retry_start | rollback);
  assign rollback_event = retry_now & rollback;
  assign fatal_no_ckpt  = retry_now & ~ckpt_valid;

  // work in flight finished
  assign drained = (state == RTY_DRAIN) & ~flush_q & store_pipe_idle & update_idle & l2_idle;

  // ----------------------------------------------------------------
  // Replay of the log, newest entry first
  // ----------------------------------------------------------------

  logic [7:0] entries_left;
  logic [7:0] read_index;
  logic       mem_read_q;
  logic       reg_read_q;
  logic       mem_read;
  logic       reg_read;
  logic       entry_bad;
  logic       replay_held;

  assign mem_read  = (state == RTY_MEM) & (entries_left != 8'd0) & ~mem_read_q & (~replay_held | replay_issue);
  assign reg_read  = (state == RTY_REG) & (entries_left != 8'd0);
  assign entry_bad = log_read_parity_error | (log_read_type != reg_read_q);

  assign log_read_valid = mem_read | reg_read;
  assign log_read_index = read_index;
  assign fatal_log      = (mem_read_q | reg_read_q) & entry_bad;

  assign replay_write    = reg_read_q & ~entry_bad;
  assign replay_number   = log_read_location[5:0];
  assign replay_reg_data = log_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= RTY_IDLE;
      busy_q          <= 1'b0;
      done_q          <= 1'b0;
      done_port_q     <= 1'b0;
      forward_q       <= 1'b0;
      flush_q         <= 1'b0;
      skip_q          <= 1'b0;
      block_started_q <= 1'b0;
      entries_left    <= 8'd0;
      read_index      <= 8'd0;
      mem_read_q      <= 1'b0;
      reg_read_q      <= 1'b0;
      replay_held     <= 1'b0;
      stream_start    <= 1'b0;
    end
    else begin
      flush_q      <= retry_now;
      mem_read_q   <= mem_read;
      reg_read_q   <= reg_read;
      stream_start <= 1'b0;
      done_q       <= 1'b0;
      done_port_q  <= 1'b0;
      forward_q    <= 1'b0;
      if (mem_read || reg_read) begin
        entries_left <= entries_left - 8'd1;
        read_index   <= read_index - 8'd1;
      end
      if (mem_read_q && !entry_bad) begin
        replay_held <= 1'b1;
      end
      else if (replay_issue) begin
        replay_held <= 1'b0;
      end
      case (state)
        RTY_IDLE: begin
          if (retry_now) begin
            state           <= RTY_DRAIN;
            busy_q          <= 1'b1;
            skip_q          <= ~ckpt_valid;
            block_started_q <= rollback;
          end
        end
        RTY_DRAIN: begin
          if (drained) begin
            if (skip_q) begin
              state       <= RTY_DONE;
              done_q      <= 1'b1;
              done_port_q <= 1'b1;
              forward_q   <= block_started_q;
            end
            else if (store_count != 8'd0) begin
              state        <= RTY_MEM;
              entries_left <= store_count;
              read_index   <= store_count - 8'd1;
            end
            else begin
              state        <= RTY_REG;
              entries_left <= {1'b0, reg_count};
              read_index   <= 8'(LOG_REG_BASE) + {1'b0, reg_count} - 8'd1;
            end
          end
        end
        RTY_MEM: begin
          if (entries_left == 8'd0 && !mem_read_q && (!replay_held || replay_issue)) begin
            state        <= RTY_REG;
            entries_left <= {1'b0, reg_count};
            read_index   <= 8'(LOG_REG_BASE) + {1'b0, reg_count} - 8'd1;
          end
        end
        RTY_REG: begin
          if (entries_left == 8'd0 && !reg_read_q) begin
            state <= RTY_SETTLE;
          end
        end
        RTY_SETTLE: begin
          if (store_pipe_idle) begin
            state        <= RTY_STREAM;
            stream_start <= 1'b1;
          end
        end
        RTY_STREAM: begin
          if (stream_done) begin
            state       <= RTY_DONE;
            done_q      <= 1'b1;
            done_port_q <= 1'b1;
            forward_q   <= block_started_q;
          end
        end
        default: begin
          state  <= RTY_IDLE;
          busy_q <= 1'b0;
        end
      endcase
    end

    // The port flops clear at the first edge that samples rst_n low, one
    // edge ahead of rst_n, so the outputs need no gate with the reset.
    // rty_done has a flop of its own, since done_q also clears the log and
    // the pinned bits and is placed among them.
    if (!rst_n_next) begin
      busy_q      <= 1'b0;
      done_port_q <= 1'b0;
      forward_q   <= 1'b0;
    end
  end

  // memory entry waiting for the store pipeline
  logic replay_clk;

  l1d_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (mem_read_q),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_way   <= log_read_location[11:10];
    replay_set   <= log_read_location[9:4];
    replay_qw    <= log_read_location[3:1];
    replay_dw    <= log_read_location[0];
    replay_data  <= log_read_data;
    replay_check <= log_read_check;
  end

  assign replay_valid = replay_held;
  assign flush        = flush_q;
  assign busy         = busy_q;
  assign done         = done_port_q;
  assign forward      = forward_q;
  assign finish       = done_q;

endmodule
