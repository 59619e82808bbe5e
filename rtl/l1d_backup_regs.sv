// ------------------------------------------------------------------
// l1d_backup_regs.sv   Register updates, backup file and restore
// ------------------------------------------------------------------

module l1d_backup_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_n_next,
  input  logic           scan_en,
  input  logic           retry_now,
  input  logic           busy,
  input  logic           ckpt_block,
  input  logic           ckpt_accept,
  input  logic           ckpt_done,
  input  logic           flush,
  input  logic           logged_clear,

  // register update port
  input  logic           core_upd_valid,
  output logic           core_upd_ready,
  input  logic [69:0]    core_upd_data,

  // log entry of the old value
  output logic           log_valid,
  output logic [5:0]     log_number,
  output logic [63:0]    log_data,
  input  logic           log_grant,

  // register entries of a replay
  input  logic           replay_write,
  input  logic [5:0]     replay_number,
  input  logic [63:0]    replay_data,

  // restore stream
  input  logic           stream_start,
  output logic           stream_done,
  output logic           core_rest_valid,
  input  logic           core_rest_ready,
  output logic [69:0]    core_rest_data,

  output logic           idle,
  output logic           all_written,

  // backup register file
  output logic           brf_ren,
  output logic [5:0]     brf_raddr,
  input  logic [63:0]    brf_rdata,
  output logic           brf_wen,
  output logic [5:0]     brf_waddr,
  output logic [63:0]    brf_wdata
);

  // ----------------------------------------------------------------
  // Update sequence
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    UPD_IDLE,
    UPD_HOLD,
    UPD_READ,
    UPD_OLD,
    UPD_LOG
  } upd_state_t;

  upd_state_t    state;
  upd_state_t    state_next;
  logic          ready_q;
  logic          accept;
  logic [5:0]    number;
  logic [63:0]   value;
  logic [63:0]   old_value;
  logic [63:0]   written;
  logic [63:0]   logged;
  logic          need_log;
  logic          update_write;

  assign accept   = core_upd_valid & core_upd_ready;
  assign need_log = written[number] & ~logged[number];

  // The old value is logged only for the first update of a register
  // since the checkpoint, and only once the register holds a real value.
  // An update taken at the edge that accepts a checkpoint is younger than
  // it, so it waits in UPD_HOLD until rty_ckpt_done. A retry drops it,
  // since the core presents it again after the restore.
  always_comb begin
    state_next   = state;
    log_valid    = 1'b0;
    log_data     = brf_rdata;
    update_write = 1'b0;
    case (state)
      UPD_IDLE: begin
        if (accept && ckpt_accept) begin
          state_next = UPD_HOLD;
        end
        else if (accept) begin
          state_next = UPD_READ;
        end
      end
      UPD_HOLD: begin
        if (flush) begin
          state_next = UPD_IDLE;
        end
        else if (ckpt_done) begin
          state_next = UPD_READ;
        end
      end
      UPD_READ: begin
        state_next = UPD_OLD;
      end
      UPD_OLD: begin
        log_valid = need_log;
        if (!need_log || log_grant) begin
          update_write = 1'b1;
          state_next   = UPD_IDLE;
        end
        else begin
          state_next = UPD_LOG;
        end
      end
      default: begin
        log_valid = 1'b1;
        log_data  = old_value;
        if (log_grant) begin
          update_write = 1'b1;
          state_next   = UPD_IDLE;
        end
      end
    endcase
  end

  assign log_number = number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= UPD_IDLE;
      ready_q <= 1'b0;
      written <= 64'd0;
      logged  <= 64'd0;
    end
    else begin
      state   <= state_next;
      ready_q <= (state_next == UPD_IDLE) & ~busy & ~retry_now & ~ckpt_block;
      if (update_write) begin
        written[number] <= 1'b1;
      end
      if (logged_clear) begin
        logged <= 64'd0;
      end
      else if (log_valid && log_grant) begin
        logged[number] <= 1'b1;
      end
    end

    // The port flops clear at the first edge that samples rst_n low, one
    // edge ahead of rst_n, so the outputs need no gate with the reset.
    if (!rst_n_next) begin
      ready_q <= 1'b0;
    end
  end

  assign core_upd_ready = ready_q;
  assign idle           = (state == UPD_IDLE) | (state == UPD_HOLD);
  assign all_written    = &written;

  logic update_clk;
  logic old_clk;

  l1d_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    number <= core_upd_data[69:64];
    value  <= core_upd_data[63:0];
  end

  l1d_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (state == UPD_OLD),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_value <= brf_rdata;
  end

  // ----------------------------------------------------------------
  // Restore stream
  // ----------------------------------------------------------------

  logic          streaming;
  logic [6:0]    read_index;
  logic [6:0]    sent;
  logic          read_q;
  logic [5:0]    read_number_q;
  logic          stream_read;
  logic          out_valid;
  logic [69:0]   out_data;
  logic [69:0]   skid_data [2];
  logic [1:0]    skid_count;
  logic          skid_write_ptr;
  logic          skid_read_ptr;
  logic          take;
  logic          out_free;
  logic          skid_push;
  logic          skid_pop;
  logic [69:0]   arrive_data;

  // Reads are issued while the output register, the two skid entries
  // and the read in flight leave room for the data.
  assign stream_read = streaming & ~read_index[6] & ((2'(out_valid) + skid_count + 2'(read_q)) < 2'd3);
  assign take        = core_rest_valid & core_rest_ready;
  assign out_free    = ~out_valid | take;
  assign skid_pop    = out_free & (skid_count != 2'd0);
  assign skid_push   = read_q & ~(out_free & (skid_count == 2'd0));
  assign arrive_data = {read_number_q, brf_rdata};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming      <= 1'b0;
      read_index     <= 7'd0;
      sent           <= 7'd0;
      read_q         <= 1'b0;
      read_number_q  <= 6'd0;
      out_valid      <= 1'b0;
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end
    else begin
      read_q        <= stream_read;
      read_number_q <= read_index[5:0];
      if (stream_start) begin
        streaming  <= 1'b1;
        read_index <= 7'd0;
        sent       <= 7'd0;
      end
      else begin
        if (stream_read) begin
          read_index <= read_index + 7'd1;
        end
        if (take) begin
          sent <= sent + 7'd1;
        end
        if (take && sent == 7'd63) begin
          streaming <= 1'b0;
        end
      end
      if (out_free) begin
        out_valid <= (skid_count != 2'd0) | read_q;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end

    if (!rst_n_next) begin
      out_valid <= 1'b0;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic skid_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write_ptr == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    logic [69:0] data_q;

    always_ff @(posedge skid_clk) begin
      data_q <= arrive_data;
    end

    assign skid_data[i] = data_q;
  end

  logic out_clk;

  l1d_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free & ((skid_count != 2'd0) | read_q)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_count != 2'd0) begin
      out_data <= skid_data[skid_read_ptr];
    end
    else begin
      out_data <= arrive_data;
    end
  end

  assign core_rest_valid = out_valid;
  assign core_rest_data  = out_data;
  assign stream_done     = streaming & take & (sent == 7'd63);

  // ----------------------------------------------------------------
  // Backup register file
  // ----------------------------------------------------------------

  assign brf_ren   = (state == UPD_READ) | stream_read;
  assign brf_raddr = (state == UPD_READ) ? number : read_index[5:0];
  assign brf_wen   = update_write | replay_write;
  assign brf_waddr = replay_write ? replay_number : number;
  assign brf_wdata = replay_write ? replay_data : value;

endmodule
