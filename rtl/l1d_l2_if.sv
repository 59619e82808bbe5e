// ------------------------------------------------------------------
// l1d_l2_if.sv   Misses, fills, castouts and cross-interrogates
// ------------------------------------------------------------------

module l1d_l2_if
  import l1d_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           flush,
  input  logic           busy,

  // L2 channels
  output logic           l2_tx_valid,
  input  logic           l2_tx_ready,
  output logic [2:0]     l2_tx_cmd,
  output logic [39:7]    l2_tx_addr,
  output logic [127:0]   l2_tx_data,
  input  logic           l2_rx_valid,
  output logic           l2_rx_ready,
  input  logic [2:0]     l2_rx_cmd,
  input  logic [39:7]    l2_rx_addr,
  input  logic [127:0]   l2_rx_data,

  // misses from the request front and the store buffer head
  input  logic           front_miss,
  input  logic [26:0]    front_tag,
  input  logic [5:0]     front_set,
  input  logic           front_ex,
  output logic           front_miss_done,
  input  logic           head_valid,
  input  logic           head_ex,
  input  logic [26:0]    head_tag,
  input  logic [5:0]     head_set,

  // internal operations
  output logic           int_want,
  output logic [3:0]     int_op,
  output logic [5:0]     int_set,
  output logic [2:0]     int_qw,
  output logic [1:0]     int_way,
  output logic [26:0]    int_tag,
  output logic           int_ex,
  input  logic           int_grant,

  // lookup results in CMP
  input  logic           cmp_valid,
  input  logic [3:0]     cmp_op,
  input  logic [1:0]     cmp_way,
  input  logic           cmp_ex,
  input  logic           hit,
  input  logic [1:0]     hit_way,
  input  logic           hit_ex,
  input  logic           hit_changed,
  input  logic           hit_pinned,
  input  logic           victim_valid,
  input  logic [1:0]     victim_way,
  input  logic           victim_changed,
  input  logic [26:0]    victim_tag,
  output logic           line_clear_ex,
  output logic           line_set_ex,
  output logic           line_set_way,
  output logic [1:0]     line_way,

  // line data from COR
  input  logic           line_push,
  input  logic [127:0]   line_data,

  // directory
  output logic           inval_valid,
  output logic [5:0]     inval_set,
  output logic [1:0]     inval_way,

  // data and check macros through l1d_issue
  output logic           fill_valid,
  output logic [1:0]     fill_way,
  output logic [5:0]     fill_set,
  output logic [2:0]     fill_qw,
  output logic [127:0]   fill_data,
  input  logic           fill_grant,
  output logic           fill_row_valid,
  output logic           fill_row_bank,
  output logic [5:0]     fill_row_set,
  output logic [1:0]     fill_row_way,
  output logic [63:0]    fill_row_check,
  input  logic           fill_row_issue,
  input  logic           fill_row_done,

  // progress of the request behind a fill
  input  logic           window_pop,
  input  logic           store_issue,

  // store pipeline and recovery
  input  logic           store_pipe_idle,
  input  logic           pins_cleared,
  output logic           xi_block,
  output logic           xi_held,
  output logic           rollback_no_victim,
  output logic           idle
);

  // ----------------------------------------------------------------
  // Receive channel
  // ----------------------------------------------------------------

  // Fill beats wait in a two-entry queue for a free data macro. An XI
  // is one beat and the L2 sends the next only after the answer. The
  // oldest beat always sits in beat_head, so the write data bus to the
  // data row starts at a flop rather than at a select.
  logic         rx_ready_q;
  logic         rx_take;
  logic         rx_fill;
  logic         rx_xi;
  logic [127:0] beat_head;
  logic [127:0] beat_next;
  logic [1:0]   beat_count;
  logic         beat_pop;
  logic [1:0]   beat_count_next;
  logic         head_load;
  logic         next_load;

  assign rx_take = l2_rx_valid & l2_rx_ready;
  assign rx_fill = rx_take & ((l2_rx_cmd == RX_FILL_RO) | (l2_rx_cmd == RX_FILL_EX));
  assign rx_xi   = rx_take & ((l2_rx_cmd == RX_XI_INV) | (l2_rx_cmd == RX_XI_RO));

  assign beat_count_next = beat_count + 2'(rx_fill) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
      beat_count <= 2'd0;
    end
    else begin
      rx_ready_q <= beat_count_next <= 2'd1;
      beat_count <= beat_count_next;
    end
  end

  assign l2_rx_ready = rx_ready_q & rst_n;

  // l2_rx_ready is high only while the queue holds at most one beat, so
  // a beat never arrives with two waiting.
  assign head_load = (rx_fill & ((beat_count == 2'd0) | ((beat_count == 2'd1) & beat_pop)))
                   | ((beat_count == 2'd2) & beat_pop);
  assign next_load = rx_fill & (beat_count == 2'd1) & ~beat_pop;

  logic head_clk;
  logic next_clk;

  l1d_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  l1d_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (beat_count == 2'd2) begin
      beat_head <= beat_next;
    end
    else begin
      beat_head <= l2_rx_data;
    end
  end

  always_ff @(posedge next_clk) begin
    beat_next <= l2_rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rx_fill && beat_count == 2'd2));
    end
  end

  // pending cross-interrogate
  logic        xi_pending;
  logic        xi_held_q;
  logic        xi_ro;
  logic [32:0] xi_addr;
  logic        xi_done;
  logic        xi_hold;
  logic        xi_start;
  logic        xi_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_pending <= 1'b0;
      xi_held_q  <= 1'b0;
      xi_ro      <= 1'b0;
      xi_addr    <= 33'd0;
    end
    else begin
      if (rx_xi) begin
        xi_pending <= 1'b1;
        xi_ro      <= l2_rx_cmd == RX_XI_RO;
        xi_addr    <= l2_rx_addr;
      end
      else if (xi_done) begin
        xi_pending <= 1'b0;
      end
      // A hold seen in the cycle that clears the pins is dropped, and
      // the lookup is repeated.
      if (pins_cleared) begin
        xi_held_q <= 1'b0;
      end
      else if (xi_hold) begin
        xi_held_q <= 1'b1;
      end
    end
  end

  assign xi_held = xi_held_q;

  // ----------------------------------------------------------------
  // Transmit channel
  // ----------------------------------------------------------------

  localparam int TXQ = 4;

  logic         tx_push;
  logic [2:0]   tx_push_cmd;
  logic [32:0]  tx_push_addr;
  logic [127:0] tx_push_data;
  logic [2:0]   txq_cmd  [TXQ];
  logic [32:0]  txq_addr [TXQ];
  logic [127:0] txq_data [TXQ];
  logic [1:0]   txq_write_ptr;
  logic [1:0]   txq_read_ptr;
  logic [2:0]   txq_count;
  logic         txq_any;
  logic         tx_out_valid;
  logic         tx_out_free;
  logic         txq_pop;
  logic         tx_direct;
  logic         txq_push;

  assign tx_out_free = ~tx_out_valid | (l2_tx_valid & l2_tx_ready);
  // txq_any is txq_count != 0 in a flop of its own, for the select of
  // the wide output register.
  logic [2:0] txq_count_next;

  assign txq_pop        = tx_out_free & txq_any;
  assign tx_direct      = tx_push & tx_out_free & ~txq_any;
  assign txq_push       = tx_push & ~tx_direct;
  assign txq_count_next = txq_count + 3'(txq_push) - 3'(txq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_out_valid  <= 1'b0;
      txq_write_ptr <= 2'd0;
      txq_read_ptr  <= 2'd0;
      txq_count     <= 3'd0;
      txq_any       <= 1'b0;
    end
    else begin
      if (tx_out_free) begin
        tx_out_valid <= txq_any | tx_push;
      end
      if (txq_push) begin
        txq_write_ptr <= txq_write_ptr + 2'd1;
      end
      if (txq_pop) begin
        txq_read_ptr <= txq_read_ptr + 2'd1;
      end
      txq_count <= txq_count_next;
      txq_any   <= txq_count_next != 3'd0;
    end
  end

  for (genvar i = 0; i < TXQ; i++) begin : g_txq
    logic txq_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (txq_push && txq_write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (txq_clk)
    );

    logic [2:0]   cmd_q;
    logic [32:0]  addr_q;
    logic [127:0] data_q;

    always_ff @(posedge txq_clk) begin
      cmd_q  <= tx_push_cmd;
      addr_q <= tx_push_addr;
      data_q <= tx_push_data;
    end

    assign txq_cmd[i]  = cmd_q;
    assign txq_addr[i] = addr_q;
    assign txq_data[i] = data_q;
  end

  logic tx_out_clk;

  l1d_clock_gate u_tx_out_gate (
    .clk         (clk),
    .enable      (tx_out_free & (txq_any | tx_push)),
    .test_enable (scan_en),
    .gated_clk   (tx_out_clk)
  );

  always_ff @(posedge tx_out_clk) begin
    if (txq_any) begin
      l2_tx_addr <= txq_addr[txq_read_ptr];
      l2_tx_data <= txq_data[txq_read_ptr];
    end
    else begin
      l2_tx_addr <= tx_push_addr;
      l2_tx_data <= tx_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_tx_cmd <= TX_FETCH_RO;
    end
    else if (tx_out_free && txq_any) begin
      l2_tx_cmd <= txq_cmd[txq_read_ptr];
    end
    else if (tx_out_free && tx_push) begin
      l2_tx_cmd <= tx_push_cmd;
    end
  end

  assign l2_tx_valid = tx_out_valid & rst_n;

  // ----------------------------------------------------------------
  // Jobs
  // ----------------------------------------------------------------

  typedef enum logic [3:0] {
    JOB_IDLE,
    JOB_LOOK_ISSUE,
    JOB_LOOK_WAIT,
    JOB_CAST,
    JOB_FETCH,
    JOB_FILL_ROW,
    JOB_FILL_TAG,
    JOB_FILL_WAIT,
    JOB_XI_WAIT,
    JOB_XI_LOOK,
    JOB_XI_RESULT,
    JOB_XI_DATA,
    JOB_XI_ANSWER
  } job_state_t;

  job_state_t  job;
  logic        front_pending;
  logic        miss_front;
  logic        miss_head;
  logic [26:0] miss_tag;
  logic [5:0]  miss_set;
  logic        miss_want_ex;
  logic [1:0]  miss_way;
  logic        miss_outstanding;
  logic [2:0]  beats_written;
  logic        fill_complete;
  logic        fill_ex;
  logic [15:0] fill_check [8];
  logic [3:0]  reads_issued;
  logic [3:0]  reads_pushed;
  logic [2:0]  reads_in_flight;
  logic [2:0]  line_cmd;
  logic [32:0] line_addr;
  logic [1:0]  line_read_way;
  logic [1:0]  rows_issued;
  logic [1:0]  rows_done;
  logic [1:0]  tag_ops;
  logic [2:0]  answer_cmd;
  logic        upgrade_needed;
  logic        read_credit;
  logic        look_result;
  logic        xi_result;
  logic        fill_installed;

  assign upgrade_needed  = head_valid & ~head_ex & ~busy & ~flush;
  assign reads_in_flight = 3'(reads_issued - reads_pushed);
  assign read_credit     = ({1'b0, txq_count} + {1'b0, reads_in_flight}) < 4'(TXQ);
  assign look_result     = cmp_valid & (cmp_op == OP_LOOKUP);
  assign xi_result       = cmp_valid & (cmp_op == OP_XI_LOOK);
  assign fill_installed  = cmp_valid & (cmp_op == OP_FILL_WR);

  // the front miss is held until the job starts
  logic [26:0] front_tag_q;
  logic [5:0]  front_set_q;
  logic        front_ex_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_tag_q <= 27'd0;
      front_set_q <= 6'd0;
      front_ex_q  <= 1'b0;
    end
    else if (front_miss) begin
      front_tag_q <= front_tag;
      front_set_q <= front_set;
      front_ex_q  <= front_ex;
    end
  end

  // internal operation of the current job
  always_comb begin
    int_want = 1'b0;
    int_op   = OP_LOOKUP;
    int_set  = miss_set;
    int_qw   = reads_issued[2:0];
    int_way  = miss_way;
    int_tag  = miss_tag;
    int_ex   = miss_want_ex;
    case (job)
      JOB_LOOK_ISSUE: begin
        int_want = 1'b1;
      end
      JOB_CAST: begin
        int_want = ~reads_issued[3] & read_credit;
        int_op   = OP_LINE_READ;
        int_way  = line_read_way;
      end
      JOB_FILL_TAG: begin
        int_want = 1'b1;
        int_op   = (tag_ops == 2'd0) ? OP_FILL_RD : OP_FILL_WR;
        int_ex   = fill_ex;
      end
      JOB_XI_LOOK: begin
        int_want = 1'b1;
        int_op   = (tag_ops == 2'd0) ? OP_XI_LOOK : OP_XI_TAGWR;
        int_set  = xi_addr[5:0];
        int_tag  = xi_addr[32:6];
        int_ex   = xi_ro;
      end
      JOB_XI_DATA: begin
        int_want = ~reads_issued[3] & read_credit;
        int_op   = OP_LINE_READ;
        int_set  = xi_addr[5:0];
        int_way  = line_read_way;
      end
      default: begin
        int_want = 1'b0;
      end
    endcase
  end

  // single-beat messages and line beats
  // The fields are chosen by the source alone and are used only with
  // tx_push, so the queue space check stays off the wide data select.
  always_comb begin
    tx_push      = 1'b0;
    tx_push_cmd  = line_cmd;
    tx_push_addr = line_addr;
    tx_push_data = line_data;
    if (line_push) begin
      tx_push = 1'b1;
    end
    else if (job == JOB_FETCH) begin
      tx_push      = txq_count != 3'(TXQ);
      tx_push_cmd  = miss_want_ex ? TX_FETCH_EX : TX_FETCH_RO;
      tx_push_addr = {miss_tag, miss_set};
      tx_push_data = 128'd0;
    end
    else if (job == JOB_XI_ANSWER) begin
      tx_push      = txq_count != 3'(TXQ);
      tx_push_cmd  = answer_cmd;
      tx_push_addr = xi_addr;
      tx_push_data = 128'd0;
    end
  end

  // SB line updates in CMP
  assign line_clear_ex = xi_result & ~(hit & hit_pinned);
  assign line_set_ex   = (fill_installed & cmp_ex) | (look_result & hit & hit_ex);
  assign line_set_way  = fill_installed | (look_result & hit & hit_ex);
  assign line_way      = fill_installed ? cmp_way : hit_way;

  assign xi_block           = (job == JOB_XI_WAIT) | (job == JOB_XI_LOOK) | (job == JOB_XI_RESULT)
                            | (job == JOB_XI_DATA) | (job == JOB_XI_ANSWER) | xi_released;
  assign xi_hold            = (job == JOB_XI_RESULT) & xi_result & hit & hit_pinned;
  assign xi_done            = ((job == JOB_XI_ANSWER) & tx_push & ~line_push)
                            | ((job == JOB_XI_DATA) & (reads_pushed == 4'd8));
  assign rollback_no_victim = (job == JOB_LOOK_WAIT) & look_result & ~hit & ~victim_valid;
  assign front_miss_done    = miss_front & (((job == JOB_LOOK_WAIT) & look_result & hit & (hit_ex | ~miss_want_ex))
                                          | ((job == JOB_FILL_WAIT) & fill_installed));
  // A retry does not wait for an outstanding fill. The L2 may hold the fill
  // behind an XI of the same line, and that XI is answered after the retry.
  assign idle               = job == JOB_IDLE;

  // ----------------------------------------------------------------
  // Fill guard
  // ----------------------------------------------------------------

  // An XI to a line just filled waits until the request behind the fill
  // has made progress: the replayed front request has hit, or the head
  // store has issued its read. Otherwise two caches storing to one line can
  // take it from each other without end. The front miss address and the
  // head store stay in place until then, so they name the guarded line.
  // The guard keeps the XI in JOB_IDLE, short of JOB_XI_WAIT, because
  // xi_block from JOB_XI_WAIT on would refuse the very read it waits for.
  logic guard_front;
  logic guard_head;
  logic guard_start;
  logic guard_hit;
  logic fill_open;

  assign guard_start = (job == JOB_FILL_WAIT) & fill_installed;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      guard_front <= 1'b0;
      guard_head  <= 1'b0;
    end
    else begin
      if (guard_start && miss_front) begin
        guard_front <= 1'b1;
      end
      else if (window_pop) begin
        guard_front <= 1'b0;
      end
      if (guard_start && miss_head) begin
        guard_head <= 1'b1;
      end
      else if (store_issue) begin
        guard_head <= 1'b0;
      end
    end
  end

  // An XI can arrive behind the last beat while beats still wait for a
  // data macro. The L2 counts that fill as delivered, so the XI also waits
  // for the install. Before the first beat it must not wait, because the
  // L2 holds the fill until the XI is answered.
  assign fill_open = miss_outstanding & ((beat_count != 2'd0) | (beats_written != 3'd0));

  assign guard_hit = (fill_open & (xi_addr == {miss_tag, miss_set}))
                   | (guard_front & (xi_addr == {front_tag_q, front_set_q}))
                   | (guard_head & (xi_addr == {head_tag, head_set}));

  // ----------------------------------------------------------------
  // XI release
  // ----------------------------------------------------------------

  // A store read granted in the cycle after the pins are cleared would pin
  // the held line again before the XI looks it up, so store reads stay off
  // from the release until the XI starts its wait. The block is dropped
  // while the fill guard keeps the XI back, since the guard waits for a
  // store read.
  assign xi_start = (job == JOB_IDLE) & ~fill_complete & xi_pending & ~xi_held_q & ~busy & ~guard_hit;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      xi_released <= 1'b0;
    end
    else begin
      xi_released <= (xi_released | (pins_cleared & (xi_held_q | xi_hold))) & xi_pending & ~xi_start & ~guard_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job              <= JOB_IDLE;
      front_pending    <= 1'b0;
      miss_front       <= 1'b0;
      miss_head        <= 1'b0;
      miss_tag         <= 27'd0;
      miss_set         <= 6'd0;
      miss_want_ex     <= 1'b0;
      miss_way         <= 2'd0;
      miss_outstanding <= 1'b0;
      reads_issued     <= 4'd0;
      reads_pushed     <= 4'd0;
      line_cmd         <= TX_CASTOUT;
      line_addr        <= 33'd0;
      line_read_way    <= 2'd0;
      rows_issued      <= 2'd0;
      rows_done        <= 2'd0;
      tag_ops          <= 2'd0;
      answer_cmd       <= TX_XI_MISS;
      inval_valid      <= 1'b0;
      inval_set        <= 6'd0;
      inval_way        <= 2'd0;
    end
    else begin
      inval_valid <= 1'b0;
      if (flush) begin
        miss_front <= 1'b0;
        miss_head  <= 1'b0;
      end
      if (front_miss) begin
        front_pending <= 1'b1;
      end
      else if (flush) begin
        front_pending <= 1'b0;
      end
      if (int_grant && (job == JOB_CAST || job == JOB_XI_DATA)) begin
        reads_issued <= reads_issued + 4'd1;
      end
      if (line_push) begin
        reads_pushed <= reads_pushed + 4'd1;
      end
      case (job)
        JOB_IDLE: begin
          reads_issued <= 4'd0;
          reads_pushed <= 4'd0;
          rows_issued  <= 2'd0;
          rows_done    <= 2'd0;
          tag_ops      <= 2'd0;
          if (fill_complete) begin
            job <= JOB_FILL_ROW;
          end
          else if (xi_start) begin
            job <= JOB_XI_WAIT;
          end
          else if (!miss_outstanding && front_pending) begin
            job           <= JOB_LOOK_ISSUE;
            front_pending <= 1'b0;
            miss_front    <= 1'b1;
            miss_head     <= 1'b0;
            miss_tag      <= front_tag_q;
            miss_set      <= front_set_q;
            miss_want_ex  <= front_ex_q;
          end
          else if (!miss_outstanding && upgrade_needed) begin
            job          <= JOB_LOOK_ISSUE;
            miss_front   <= 1'b0;
            miss_head    <= 1'b1;
            miss_tag     <= head_tag;
            miss_set     <= head_set;
            miss_want_ex <= 1'b1;
          end
        end
        JOB_LOOK_ISSUE: begin
          if (int_grant) begin
            job <= JOB_LOOK_WAIT;
          end
        end
        JOB_LOOK_WAIT: begin
          // a lookup that returns during a retry is dropped with its requests
          if (look_result) begin
            if (busy) begin
              job <= JOB_IDLE;
            end
            else if (hit && (hit_ex || !miss_want_ex)) begin
              job        <= JOB_IDLE;
              miss_front <= 1'b0;
              miss_head  <= 1'b0;
            end
            else if (hit) begin
              // an RO copy is dropped before FETCH_EX, and the fill
              // goes to the same way
              miss_way    <= hit_way;
              inval_valid <= 1'b1;
              inval_set   <= miss_set;
              inval_way   <= hit_way;
              job         <= JOB_FETCH;
            end
            else if (!victim_valid) begin
              job        <= JOB_IDLE;
              miss_front <= 1'b0;
              miss_head  <= 1'b0;
            end
            else begin
              miss_way      <= victim_way;
              line_read_way <= victim_way;
              inval_valid   <= 1'b1;
              inval_set     <= miss_set;
              inval_way     <= victim_way;
              line_cmd      <= TX_CASTOUT;
              line_addr     <= {victim_tag, miss_set};
              if (victim_changed) begin
                job <= JOB_CAST;
              end
              else begin
                job <= JOB_FETCH;
              end
            end
          end
        end
        JOB_CAST: begin
          if (reads_pushed == 4'd8) begin
            job <= JOB_FETCH;
          end
        end
        JOB_FETCH: begin
          if (tx_push && !line_push) begin
            miss_outstanding <= 1'b1;
            job              <= JOB_IDLE;
          end
        end
        JOB_FILL_ROW: begin
          if (fill_row_issue) begin
            rows_issued <= rows_issued + 2'd1;
          end
          if (fill_row_done) begin
            rows_done <= rows_done + 2'd1;
          end
          if (rows_done == 2'd2) begin
            job <= JOB_FILL_TAG;
          end
        end
        JOB_FILL_TAG: begin
          if (int_grant) begin
            tag_ops <= tag_ops + 2'd1;
            if (tag_ops == 2'd1) begin
              job <= JOB_FILL_WAIT;
            end
          end
        end
        JOB_FILL_WAIT: begin
          if (fill_installed) begin
            miss_outstanding <= 1'b0;
            miss_front       <= 1'b0;
            miss_head        <= 1'b0;
            job              <= JOB_IDLE;
          end
        end
        JOB_XI_WAIT: begin
          if (store_pipe_idle) begin
            job <= JOB_XI_LOOK;
          end
        end
        JOB_XI_LOOK: begin
          if (int_grant) begin
            tag_ops <= tag_ops + 2'd1;
            if (tag_ops == 2'd1) begin
              job <= JOB_XI_RESULT;
            end
          end
        end
        JOB_XI_RESULT: begin
          if (xi_result) begin
            if (hit && hit_pinned) begin
              job <= JOB_IDLE;
            end
            else if (hit && hit_changed) begin
              // the way of an outstanding fill is kept apart
              line_cmd      <= TX_XI_DATA;
              line_addr     <= xi_addr;
              line_read_way <= hit_way;
              job           <= JOB_XI_DATA;
            end
            else begin
              answer_cmd <= hit ? TX_XI_CLEAN : TX_XI_MISS;
              job        <= JOB_XI_ANSWER;
            end
          end
        end
        JOB_XI_DATA: begin
          if (reads_pushed == 4'd8) begin
            job <= JOB_IDLE;
          end
        end
        JOB_XI_ANSWER: begin
          if (tx_push && !line_push) begin
            job <= JOB_IDLE;
          end
        end
        default: begin
          job <= JOB_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Fill beats
  // ----------------------------------------------------------------

  // Each beat is written as it arrives. Its check bits are kept until
  // the last beat, and then each bank's check row is written once.
  logic [7:0] beat_check [2];
  logic       fill_active;

  assign fill_active = beat_count != 2'd0;
  assign fill_valid  = fill_active & miss_outstanding & ~fill_complete;
  assign fill_way    = miss_way;
  assign fill_set    = miss_set;
  assign fill_qw     = beats_written;
  assign fill_data   = beat_head;
  assign beat_pop    = fill_active & (fill_grant | ~miss_outstanding | fill_complete);

  for (genvar d = 0; d < 2; d++) begin : g_fill_enc
    l1d_secded_enc u_enc (
      .data  (fill_data[d*64 +: 64]),
      .check (beat_check[d])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_written <= 3'd0;
      fill_complete <= 1'b0;
      fill_ex       <= 1'b0;
    end
    else begin
      if (fill_grant) begin
        beats_written <= beats_written + 3'd1;
        if (beats_written == 3'd7) begin
          fill_complete <= 1'b1;
        end
      end
      if (job == JOB_FILL_TAG) begin
        fill_complete <= 1'b0;
      end
      if (rx_fill) begin
        fill_ex <= l2_rx_cmd == RX_FILL_EX;
      end
    end
  end

  logic fill_check_clk;

  l1d_clock_gate u_fill_check_gate (
    .clk         (clk),
    .enable      (fill_grant),
    .test_enable (scan_en),
    .gated_clk   (fill_check_clk)
  );

  always_ff @(posedge fill_check_clk) begin
    fill_check[beats_written] <= {beat_check[1], beat_check[0]};
  end

  // The row requests come from a flop of their own rather than from the
  // job decode, since they travel to the issue decision at the west end.
  logic row_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
    end
    else if (job == JOB_IDLE && fill_complete) begin
      row_pending <= 1'b1;
    end
    else if (fill_row_issue && rows_issued == 2'd1) begin
      row_pending <= 1'b0;
    end
  end

  // A front miss stalls the window until it is served, so no second one
  // arrives while the first waits for the job, and the job start does not
  // wait on the compare of this cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (row_pending == ((job == JOB_FILL_ROW) && (rows_issued != 2'd2)));
      assert (!(front_pending && front_miss));
      assert (txq_any == (txq_count != 3'd0));
    end
  end

  // bank b holds quadwords b, b+2, b+4 and b+6
  assign fill_row_valid = row_pending;
  assign fill_row_bank  = rows_issued[0];
  assign fill_row_set   = miss_set;
  assign fill_row_way   = miss_way;
  assign fill_row_check = rows_issued[0] ? {fill_check[7], fill_check[5], fill_check[3], fill_check[1]}
                                         : {fill_check[6], fill_check[4], fill_check[2], fill_check[0]};

endmodule
