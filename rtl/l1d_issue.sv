// ------------------------------------------------------------------
// l1d_issue.sv   Store-issue decision and data macro ports
// ------------------------------------------------------------------

module l1d_issue
  import l1d_pkg::*;
#(
  parameter int IW = 4
) (
  // load pipeline slot in AC
  input  logic           ac_valid,
  input  logic [3:0]     ac_op,
  input  logic [5:0]     ac_set,
  input  logic [2:0]     ac_qw,

  // store pipeline state
  input  logic           s1_valid,
  input  logic           s2_valid,
  input  logic           s3_valid,
  input  logic           s3_replay,
  input  logic           s3_writes_data,
  input  logic           s3_data_pending,
  input  logic           s3_writes_row,
  input  logic [1:0]     s3_way,
  input  logic [5:0]     s3_set,
  input  logic [2:0]     s3_qw,
  input  logic [127:0]   s3_qw_data,
  input  logic [255:0]   s3_row,
  output logic           s3_grant,

  // fill beat
  input  logic           fill_valid,
  input  logic [1:0]     fill_way,
  input  logic [5:0]     fill_set,
  input  logic [2:0]     fill_qw,
  input  logic [127:0]   fill_data,
  output logic           fill_grant,

  // log replay entry
  input  logic           replay_valid,
  input  logic [1:0]     replay_way,
  input  logic [5:0]     replay_set,
  input  logic [2:0]     replay_qw,
  input  logic           replay_dw,
  input  logic [63:0]    replay_data,
  input  logic [7:0]     replay_check,
  output logic           replay_issue,

  // check row of a fill
  input  logic           fill_row_valid,
  input  logic           fill_row_bank,
  input  logic [5:0]     fill_row_set,
  input  logic [1:0]     fill_row_way,
  input  logic [63:0]    fill_row_check,
  output logic           fill_row_issue,

  // store buffer head
  input  logic           head_valid,
  input  logic           head_ex,
  input  logic [1:0]     head_way,
  input  logic [5:0]     head_set,
  input  logic [2:0]     head_qw,
  input  logic [15:0]    head_be,
  input  logic           head_low,
  input  logic           head_high,
  input  logic [127:0]   head_data,
  input  logic [IW-1:0]  head_index,
  input  logic           store_enable,
  output logic           store_issue,
  output logic           store_log_full,
  output logic           load_refused,

  // log space
  input  logic [7:0]     log_store_count,
  input  logic           log_room_one,
  input  logic           log_room_two,
  output logic [1:0]     log_reserve,

  // error injection
  input  logic           inject_store,
  input  logic           inject_replay,
  input  logic           inject_double,
  output logic           inject_store_taken,
  output logic           inject_replay_taken,

  // store pipeline issue
  output logic           issue_valid,
  output logic [1:0]     issue_kind,
  output logic [IW-1:0]  issue_index,
  output logic [1:0]     issue_way,
  output logic [5:0]     issue_set,
  output logic [2:0]     issue_qw,
  output logic [15:0]    issue_be,
  output logic [127:0]   issue_data,
  output logic [7:0]     issue_log_index0,
  output logic [7:0]     issue_log_index1,
  output logic           issue_inject_single,
  output logic           issue_inject_double,

  // data and check macros
  output logic [7:0]     data_ce,
  output logic [7:0]     data_we,
  output logic [7:0]     data_addr [8],
  output logic [127:0]   data_wdata,
  output logic [1:0]     check_ce,
  output logic [1:0]     check_we,
  output logic [5:0]     check_addr [2],
  output logic [255:0]   check_wdata
);

  localparam logic [1:0] KIND_STORE  = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_FILL   = 2'd2;

  // ----------------------------------------------------------------
  // Owners of the banks in this cycle
  // ----------------------------------------------------------------

  // A load or line read in AC owns the data and check macros of its bank.
  logic       ac_reads;
  logic [1:0] ac_bank_owned;
  logic [1:0] s3_bank_busy;
  logic [1:0] fill_bank_busy;
  logic [1:0] bank_free;

  assign ac_reads = ac_valid & ((ac_op == OP_LOAD) | (ac_op == OP_LINE_READ));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ac_bank_owned[b]  = ac_reads & (ac_qw[0] == 1'(b));
      s3_bank_busy[b]   = s3_valid & (s3_qw[0] == 1'(b));
      fill_bank_busy[b] = fill_valid & (fill_qw[0] == 1'(b));
      bank_free[b]      = ~ac_bank_owned[b] & ~s3_bank_busy[b] & ~fill_bank_busy[b];
    end
  end

  // S3 yields to AC. A fill beat yields to AC and to any S3 data write,
  // granted or not, so that the write data select comes from registers
  // and not from the bank owner of this cycle.
  logic s3_write_data;

  assign s3_grant      = s3_valid & ~ac_bank_owned[s3_qw[0]];
  assign s3_write_data = s3_grant & s3_writes_data;
  assign fill_grant    = fill_valid & ~ac_bank_owned[fill_qw[0]] & ~s3_data_pending;

  // ----------------------------------------------------------------
  // Issue decision
  // ----------------------------------------------------------------

  // S1 must be empty and S2 must be empty or leave now, so the issued
  // operation finds S2 free one cycle later.
  logic pipe_ready;
  logic needs_low;
  logic needs_high;
  logic log_room;
  logic head_ready;

  assign pipe_ready = ~s1_valid & (~s2_valid | ~s3_valid | s3_grant);

  assign needs_low  = head_low;
  assign needs_high = head_high;
  assign log_room   = (needs_low & needs_high) ? log_room_two : log_room_one;
  assign head_ready = head_valid & head_ex & store_enable & ~fill_row_valid & ~replay_valid;

  assign replay_issue   = replay_valid & pipe_ready & bank_free[replay_qw[0]];
  assign fill_row_issue = fill_row_valid & ~replay_valid & pipe_ready & bank_free[fill_row_bank];
  assign store_issue    = head_ready & log_room & pipe_ready & bank_free[head_qw[0]];
  assign store_log_full = head_ready & ~log_room;

  // store and fill accesses refused for the read in AC
  logic store_read_refused;
  logic fill_beat_refused;
  logic fill_row_refused;
  logic write_refused;

  assign store_read_refused = head_ready & log_room & pipe_ready & ac_bank_owned[head_qw[0]];
  assign fill_beat_refused  = fill_valid & ac_bank_owned[fill_qw[0]];
  assign fill_row_refused   = fill_row_valid & ~replay_valid & pipe_ready & ac_bank_owned[fill_row_bank];
  assign write_refused      = s3_valid & ~s3_replay & ac_bank_owned[s3_qw[0]];
  assign load_refused       = store_read_refused | fill_beat_refused | fill_row_refused | write_refused;

  assign log_reserve = store_issue ? (2'(needs_low) + 2'(needs_high)) : 2'd0;

  assign inject_store_taken  = store_issue & inject_store;
  assign inject_replay_taken = replay_issue & inject_replay;

  assign issue_valid = replay_issue | fill_row_issue | store_issue;

  always_comb begin
    issue_kind          = KIND_STORE;
    issue_index         = head_index;
    issue_way           = head_way;
    issue_set           = head_set;
    issue_qw            = head_qw;
    issue_be            = head_be;
    issue_data          = head_data;
    issue_log_index0    = log_store_count;
    issue_log_index1    = log_store_count + 8'(needs_low);
    issue_inject_single = inject_store & ~inject_double;
    issue_inject_double = inject_store & inject_double;
    if (replay_valid) begin
      issue_kind          = KIND_REPLAY;
      issue_way           = replay_way;
      issue_set           = replay_set;
      issue_qw            = replay_qw;
      issue_be            = {15'd0, replay_dw};
      issue_data          = {56'd0, replay_check, replay_data};
      issue_inject_single = inject_replay & ~inject_double;
      issue_inject_double = inject_replay & inject_double;
    end
    else if (fill_row_valid) begin
      issue_kind          = KIND_FILL;
      issue_way           = fill_row_way;
      issue_set           = fill_row_set;
      issue_qw            = {2'd0, fill_row_bank};
      issue_be            = 16'd0;
      issue_data          = {64'd0, fill_row_check};
      issue_inject_single = 1'b0;
      issue_inject_double = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Data macros, way w bank b at index 2w+b
  // ----------------------------------------------------------------

  // The address select of a macro does not wait for the issue decision.
  // An owner that does not depend on it (AC, then a pending S3 write) is
  // placed first, then the replay entry and the buffer head, each taken
  // straight from its own registers, unless a fill owns the bank. A
  // granted issue never shares its bank with S3 or a fill, and a macro
  // that no owner enables ignores its address. A fill row reads no data.
  logic head_candidate;

  assign head_candidate = ~replay_valid & ~fill_row_valid;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic ac_hit;
      logic issue_hit;
      logic s3_hit;
      logic fill_hit;
      logic s3_target;
      logic replay_target;
      logic head_target;
      ac_hit        = ac_bank_owned[m % 2];
      s3_target     = s3_data_pending & (s3_way == 2'(m / 2)) & (s3_qw[0] == 1'(m % 2));
      replay_target = replay_valid & (replay_way == 2'(m / 2)) & (replay_qw[0] == 1'(m % 2));
      head_target   = head_candidate & (head_way == 2'(m / 2)) & (head_qw[0] == 1'(m % 2));
      issue_hit     = (replay_issue & replay_target) | (store_issue & head_target);
      s3_hit        = s3_write_data & (s3_way == 2'(m / 2)) & (s3_qw[0] == 1'(m % 2));
      fill_hit      = fill_grant & (fill_way == 2'(m / 2)) & (fill_qw[0] == 1'(m % 2));
      data_ce[m] = ac_hit | issue_hit | s3_hit | fill_hit;
      data_we[m] = ~ac_hit & ~issue_hit & (s3_hit | fill_hit);
      if (ac_hit) begin
        data_addr[m] = {ac_set, ac_qw[2:1]};
      end
      else if (s3_target) begin
        data_addr[m] = {s3_set, s3_qw[2:1]};
      end
      else if (replay_target && !fill_bank_busy[m % 2]) begin
        data_addr[m] = {replay_set, replay_qw[2:1]};
      end
      else if (head_target && !fill_bank_busy[m % 2]) begin
        data_addr[m] = {head_set, head_qw[2:1]};
      end
      else begin
        data_addr[m] = {fill_set, fill_qw[2:1]};
      end
    end
  end

  assign data_wdata = s3_data_pending ? s3_qw_data : fill_data;

  // ----------------------------------------------------------------
  // Check macros
  // ----------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic issue_hit;
      logic s3_hit;
      issue_hit   = issue_valid & (issue_qw[0] == 1'(b));
      s3_hit      = s3_grant & s3_writes_row & (s3_qw[0] == 1'(b));
      check_ce[b] = ac_bank_owned[b] | issue_hit | s3_hit;
      check_we[b] = ~ac_bank_owned[b] & ~issue_hit & s3_hit;
      if (ac_bank_owned[b]) begin
        check_addr[b] = ac_set;
      end
      else if (s3_bank_busy[b]) begin
        check_addr[b] = s3_set;
      end
      else begin
        check_addr[b] = issue_set;
      end
    end
  end

  assign check_wdata = s3_row;

endmodule
