// ------------------------------------------------------------------
// l1d_ref_model.sv   Reference model and scoreboard at the ports
// ------------------------------------------------------------------

module l1d_ref_model
  import l1d_tb_pkg::*;
(
  input  logic         clk,
  input  logic         axi_edge_next,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         core_req_valid,
  input  logic         core_req_ready,
  input  logic [1:0]   core_req_op,
  input  logic [12:4]  core_req_addr,
  input  logic [15:0]  core_req_be,
  input  logic [127:0] core_req_data,
  input  logic [39:13] core_ra_addr,
  input  logic         core_ra_kill,
  input  logic         core_rsp_valid,
  input  logic         core_rsp_ready,
  input  logic [127:0] core_rsp_data,
  input  logic         core_rsp_err,
  input  logic         core_upd_valid,
  input  logic         core_upd_ready,
  input  logic [69:0]  core_upd_data,
  input  logic         core_rest_valid,
  input  logic         core_rest_ready,
  input  logic [69:0]  core_rest_data,

  input  logic         rty_req,
  input  logic         rty_busy,
  input  logic         rty_done,
  input  logic         rty_fwd,
  input  logic         rty_ckpt_req,
  input  logic         rty_ckpt_done,
  input  logic         rty_err_ce,
  input  logic         rty_err_ue,
  input  logic         rty_fatal,

  input  logic         l2_tx_valid,
  input  logic         l2_tx_ready,
  input  logic [2:0]   l2_tx_cmd,
  input  logic [39:7]  l2_tx_addr,
  input  logic [127:0] l2_tx_data,
  input  logic         l2_tx_reset,
  input  logic         l2_rx_valid,
  input  logic         l2_rx_ready,
  input  logic [2:0]   l2_rx_cmd,
  input  logic [39:7]  l2_rx_addr,
  input  logic [127:0] l2_rx_data,

  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [31:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_irq
);

  typedef logic [1023:0] line_bits_t;

  localparam int ABSENT  = 0;
  localparam int PRESENT = 1;
  localparam int MAYBE   = 2;

  localparam int STATE_RO = 0;
  localparam int STATE_EX = 1;

  localparam int NO  = 0;
  localparam int YES = 1;

  localparam int CAUSE_REQ      = 0;
  localparam int CAUSE_CTRL     = 1;
  localparam int CAUSE_ROLLBACK = 2;

  localparam int ANSWER_DATA  = 1;
  localparam int ANSWER_CLEAN = 2;
  localparam int ANSWER_MISS  = 4;

  typedef struct {
    longint      seq;
    longint      cycle;
    logic [2:0]  quadword;
    logic [15:0] be;
    qword_t      data;
  } store_t;

  typedef struct {
    longint      seq;
    int          entries;
  } entry_count_t;

  typedef struct {
    longint      accept_cycle;
    line_t       line;
    logic [2:0]  quadword;
    qword_t      expected;
    bit          hit_candidate;
    bit          absent_certain;
    int          fills_seen;
    int          set_epoch;
    bit          planted;
  } response_t;

  typedef struct {
    longint      seq;
    logic [63:0] registers [REGISTERS];
    bit          all_written;
  } checkpoint_t;

  // ----------------------------------------------------------------
  // Line records
  // ----------------------------------------------------------------

  class line_record;
    line_t      line;
    line_bits_t l2_bits;
    store_t     stores[$];
    int         presence;
    int         state;
    int         changed;
    int         fills;
    bit         castout_active;
    bit         upgrading;
    longint     given_up_cycle;

    function new(line_t line_address);
      line = line_address;
      for (int i = 0; i < LINE_BEATS; i++) begin
        l2_bits[128*i +: 128] = initial_qword(line_address, i);
      end
      presence = ABSENT;
      state = STATE_RO;
      changed = NO;
      upgrading = 1'b0;
      given_up_cycle = -1000;
    endfunction

    function qword_t view(int quadword);
      qword_t value;
      value = l2_bits[128*quadword +: 128];
      foreach (stores[i]) begin
        if (int'(stores[i].quadword) == quadword) begin
          value = merge_bytes(value, stores[i].data, stores[i].be);
        end
      end
      return value;
    endfunction

    function int stores_before(longint seq);
      int count;
      count = 0;
      foreach (stores[i]) begin
        if (stores[i].seq < seq) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit stores_after(longint seq);
      foreach (stores[i]) begin
        if (stores[i].seq > seq) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  line_record lines[line_t];
  line_t      set_lines[64][$];
  bit         set_hole[64] = '{default: '0};
  int         set_epoch[64] = '{default: '0};
  longint     set_fetch_cycle[64] = '{default: '0};

  function automatic line_record get_line(line_t line);
    if (!lines.exists(line)) begin
      lines[line] = new(line);
      set_lines[set_of_line(line)].push_back(line);
    end
    return lines[line];
  endfunction

  // ----------------------------------------------------------------
  // Core-side state
  // ----------------------------------------------------------------

  longint       seq_counter = '0;
  longint       established_seq = '0;
  longint       previous_established_seq = '0;
  longint       last_ckpt_done_cycle = '0;
  checkpoint_t  pending_checkpoints[$];
  logic [63:0]  register_value [REGISTERS] = '{default: '0};
  logic [63:0]  checkpoint_value [REGISTERS] = '{default: '0};
  logic [63:0]  written_mask = '0;
  logic [63:0]  logged_mask = '0;
  bit           checkpoint_valid = '0;
  entry_count_t recent_stores[$];
  response_t    responses[$];
  longint       last_activity_cycle = '0;
  longint       last_update_cycle = '0;
  longint       last_update_accept_cycle = -1000;
  longint       last_disturb_cycle = '0;
  bit           model_fatal = '0;

  // request accepted at the previous edge, waiting for its real address
  bit           waiting_valid = '0;
  logic [1:0]   waiting_op = '0;
  logic [12:4]  waiting_addr = '0;
  logic [15:0]  waiting_be = '0;
  qword_t       waiting_data = '0;
  longint       waiting_cycle = '0;
  logic [63:0]  waiting_registers [REGISTERS] = '{default: '0};
  bit           waiting_all_written = '0;

  // an update taken with a checkpoint is younger, and is written once the checkpoint is established
  bit           deferred_valid = '0;
  int           deferred_register = '0;
  logic [63:0]  deferred_value = '0;

  // response head
  bit           head_visible = '0;
  longint       head_first_cycle = '0;
  longint       previous_take_cycle = '0;

  // ----------------------------------------------------------------
  // Retry state
  // ----------------------------------------------------------------

  bit           in_retry = '0;
  int           retry_cause = '0;
  bit           retry_fatal_expected = '0;
  int           restore_index = '0;
  longint       retry_start_cycle = '0;
  longint       last_restore_cycle = '0;
  longint       last_retry_end_cycle = '0;
  int           retries_seen = '0;
  int           rollbacks_seen = '0;
  bit           ctrl_arriving = '0;
  longint       ctrl_arrival_cycle = '0;
  line_t        retry_dropped_lines[$];
  bit           retry_ue_line_valid = '0;
  line_t        retry_ue_line = '0;

  // ----------------------------------------------------------------
  // L2 channel state
  // ----------------------------------------------------------------

  bit           fetch_outstanding = '0;
  line_t        fetch_line = '0;

  bit           tx_in_message = '0;
  logic [2:0]   tx_cmd_q = '0;
  line_t        tx_line_q = '0;
  int           tx_beats = '0;
  line_bits_t   tx_bits = '0;
  int           tx_low_bound = '0;

  bit           rx_in_fill = '0;
  logic [2:0]   rx_cmd_q = '0;
  line_t        rx_line_q = '0;
  int           rx_beats = '0;
  line_bits_t   rx_bits = '0;

  bit           xi_open = '0;
  line_t        xi_line = '0;
  logic [2:0]   xi_cmd = '0;
  longint       xi_accept_cycle = '0;
  int           xi_accept_retry = -1;
  int           xi_legal = '0;
  bit           xi_fill_after = '0;
  int           xi_busy_low_cycles = '0;
  bit           xi_hold_reported = '0;

  // ----------------------------------------------------------------
  // Control registers as the AXI side sees them
  // ----------------------------------------------------------------

  logic [7:0]   ckpt_thresh = '0;
  logic [15:0]  hold_limit = '0;
  logic [4:0]   err_inject = '0;
  logic [3:0]   err_status = '0;
  logic [3:0]   irq_enable = '0;
  int           ce_count = '0;
  int           ue_count = '0;
  longint       err_change_cycle [4] = '{default: '0};
  longint       count_change_cycle = '0;
  longint       inject_change_cycle = '0;
  longint       control_write_cycle = '0;
  longint       irq_change_cycle = '0;

  // one fatal error shows as an rty_err_ue pulse and the rise of rty_fatal, a few cycles apart at most
  localparam int FATAL_PAIR_CYCLES = 8;
  bit           fatal_ue_waiting = '0;
  bit           fatal_rise_waiting = '0;
  longint       fatal_event_cycle = '0;
  bit           inject_armed = '0;
  int           inject_target = '0;
  int           inject_mode = '0;
  int           load_ue_expected = '0;

  // An error that the array bench has planted in one doubleword of the data array. Each load that reads
  // the planted copy earns one pulse of rty_err_ce or rty_err_ue.
  bit           plant_valid = '0;
  line_t        plant_line = '0;
  int           plant_quadword = '0;
  bit           plant_double = '0;
  int           plant_fills = '0;
  int           plant_credit = '0;
  int           plant_pulses = '0;

  // A load's uncorrectable error in an unchanged line, which the next retry invalidates
  bit           ue_line_valid = '0;
  line_t        ue_line = '0;
  int           ue_line_fills = '0;
  bit           ue_line_uncertain = '0;

  bit           aw_seen = '0;
  logic [11:0]  aw_address = '0;
  bit           w_seen = '0;
  bit           write_noted = '0;
  logic [31:0]  w_data = '0;
  logic [3:0]   w_strobes = '0;
  bit           ar_seen = '0;
  logic [11:0]  ar_address = '0;
  longint       ar_cycle = '0;

  // status history, one entry per core cycle
  logic [4:0]   status_history[$];

  // ----------------------------------------------------------------
  // Reset history and figures
  // ----------------------------------------------------------------

  bit           rst_sample_1 = '0;
  bit           rst_sample_2 = '0;
  bit           axi_sample_1 = '0;
  bit           axi_sample_2 = '0;
  int           edges_seen = '0;
  bit           core_started = 1'b0;
  bit           axi_started = 1'b0;
  int           axi_edges_seen = '0;

  bit           previous_busy = '0;
  bit           previous_done = '0;
  bit           previous_fatal = '0;
  bit           previous_rty_req = '0;

  bit           record_responses = '0;
  longint       response_cycles[$];
  bit           trace = 1'b0;
  int           max_hit_latency = '0;
  int           hit_count = '0;
  int           load_responses = '0;
  int           ce_events = '0;
  int           ue_events = '0;
  int           checkpoints_done = '0;

  // ----------------------------------------------------------------
  // Model queries and updates
  // ----------------------------------------------------------------

  function automatic void disturb();
    last_disturb_cycle = cycle;
  endfunction

  function automatic int store_entries_since_checkpoint();
    int total;
    total = 0;
    foreach (recent_stores[i]) begin
      if (recent_stores[i].seq > established_seq) begin
        total += recent_stores[i].entries;
      end
    end
    return total;
  endfunction

  // Stores land without a port transfer, so the log is taken as settled after a quiet period.
  function automatic bit log_settled();
    return cycle - last_activity_cycle > longint'(2 * SB_DEPTH + 24) && !fetch_outstanding && responses.size() == 0 && !waiting_valid;
  endfunction

  function automatic void write_register(int register, logic [63:0] value);
    if (written_mask[register] && !logged_mask[register]) begin
      logged_mask[register] = 1'b1;
    end
    written_mask[register] = 1'b1;
    register_value[register] = value;
  endfunction

  function automatic int logged_registers();
    return $countones(logged_mask);
  endfunction

  function automatic bit line_in_transition(line_t line);
    return xi_open && xi_line == line;
  endfunction

  function automatic bit load_waiting_for(line_t line);
    foreach (responses[i]) begin
      if (responses[i].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string answer_names(int legal);
    string text;
    text = "";
    if (legal & ANSWER_DATA) text = {text, " XI_DATA"};
    if (legal & ANSWER_CLEAN) text = {text, " XI_CLEAN"};
    if (legal & ANSWER_MISS) text = {text, " XI_MISS"};
    return text;
  endfunction

  function automatic int legal_answers(line_record record);
    if (record.castout_active) begin
      return ANSWER_MISS;
    end
    if (record.presence == ABSENT) begin
      return ANSWER_MISS;
    end
    if (record.presence == MAYBE) begin
      return ANSWER_MISS | ANSWER_CLEAN | ANSWER_DATA;
    end
    if (record.changed == YES) begin
      return ANSWER_DATA;
    end
    if (record.changed == NO) begin
      return ANSWER_CLEAN;
    end
    return ANSWER_DATA | ANSWER_CLEAN;
  endfunction

  // A written-back line must equal the L2 image with some prefix of its unwritten stores.
  function automatic void check_write_back(string what, line_t line, line_bits_t bits, int low_bound, int high_bound);
    line_record record;
    line_bits_t candidate;
    int         matched;
    record = get_line(line);
    candidate = record.l2_bits;
    matched = -1;
    for (int k = 0; k <= high_bound && k <= record.stores.size(); k++) begin
      if (k >= low_bound && candidate == bits) begin
        matched = k;
        break;
      end
      if (k < record.stores.size()) begin
        candidate[128*record.stores[k].quadword +: 128] = merge_bytes(candidate[128*record.stores[k].quadword +: 128], record.stores[k].data, record.stores[k].be);
      end
    end
    if (matched < 0) begin
      line_bits_t expected;
      expected = record.l2_bits;
      for (int k = 0; k < low_bound && k < record.stores.size(); k++) begin
        expected[128*record.stores[k].quadword +: 128] = merge_bytes(expected[128*record.stores[k].quadword +: 128], record.stores[k].data, record.stores[k].be);
      end
      for (int q = 0; q < LINE_BEATS; q++) begin
        if (expected[128*q +: 128] != bits[128*q +: 128]) begin
          fail("l2 data", $sformatf("%s of %s quadword %0d is %032h, expected %032h (stores %0d to %0d of %0d may be included)",
                                    what, hex_line(line), q, bits[128*q +: 128], expected[128*q +: 128], low_bound, high_bound, record.stores.size()));
          break;
        end
      end
      matched = high_bound < record.stores.size() ? high_bound : record.stores.size();
    end
    record.l2_bits = bits;
    for (int k = 0; k < matched; k++) begin
      void'(record.stores.pop_front());
    end
  endfunction

  // ----------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------

  function automatic void reset_core_state();
    foreach (lines[line]) begin
      lines[line].stores.delete();
      lines[line].presence = ABSENT;
      lines[line].changed = NO;
      lines[line].castout_active = 1'b0;
      lines[line].upgrading = 1'b0;
    end
    for (int s = 0; s < 64; s++) begin
      set_hole[s] = 1'b0;
      set_epoch[s]++;
      set_fetch_cycle[s] = -1000;
    end
    responses.delete();
    pending_checkpoints.delete();
    recent_stores.delete();
    waiting_valid = 1'b0;
    deferred_valid = 1'b0;
    head_visible = 1'b0;
    established_seq = seq_counter;
    previous_established_seq = seq_counter;
    written_mask = '0;
    logged_mask = '0;
    checkpoint_valid = 1'b0;
    in_retry = 1'b0;
    model_fatal = 1'b0;
    fetch_outstanding = 1'b0;
    tx_in_message = 1'b0;
    rx_in_fill = 1'b0;
    xi_open = 1'b0;
    ctrl_arriving = 1'b0;
    load_ue_expected = 0;
    plant_valid = 1'b0;
    plant_credit = 0;
    ue_line_valid = 1'b0;
    disturb();
  endfunction

  // ----------------------------------------------------------------
  // Requests, in program order one cycle after acceptance
  // ----------------------------------------------------------------

  function automatic void process_request(logic [1:0] op, logic [12:4] address, logic [15:0] be, qword_t data,
                                          longint accept_cycle, logic [39:13] real_address, logic kill);
    line_t      line;
    line_record record;
    int         quadword;

    seq_counter++;
    line = {real_address, address[12:7]};
    quadword = int'(address[6:4]);

    case (op)
      OP_LOAD: begin
        if (!kill) begin
          response_t entry;
          record = get_line(line);
          entry.accept_cycle = accept_cycle;
          entry.line = line;
          entry.quadword = address[6:4];
          entry.expected = record.view(quadword);
          entry.absent_certain = record.presence == ABSENT && !line_in_transition(line) && record.given_up_cycle < accept_cycle;
          entry.hit_candidate = record.presence == PRESENT && !line_in_transition(line);
          entry.fills_seen = record.fills;
          entry.set_epoch = set_epoch[set_of_line(line)];
          entry.planted = plant_valid && plant_line == line && plant_quadword == quadword && record.fills == plant_fills
                          && record.presence == PRESENT && !line_in_transition(line);
          if (entry.planted) begin
            plant_credit++;
          end
          if (!entry.hit_candidate) begin
            disturb();
          end
          responses.push_back(entry);
        end
      end
      OP_STORE: begin
        if (!kill) begin
          store_t       store;
          entry_count_t count;
          record = get_line(line);
          store.seq = seq_counter;
          store.cycle = cycle;
          store.quadword = address[6:4];
          store.be = be;
          store.data = data;
          record.stores.push_back(store);
          count.seq = seq_counter;
          count.entries = log_entries(be);
          recent_stores.push_back(count);
          if (record.changed == NO) begin
            record.changed = MAYBE;
          end
          if (line_in_transition(line)) begin
            xi_legal |= ANSWER_DATA | ANSWER_CLEAN;
          end
          if (record.presence != PRESENT || record.state != STATE_EX || line_in_transition(line)) begin
            disturb();
          end
        end
      end
      OP_CKPT: begin
        checkpoint_t checkpoint;
        checkpoint.seq = seq_counter;
        checkpoint.registers = waiting_registers;
        checkpoint.all_written = waiting_all_written;
        pending_checkpoints.push_back(checkpoint);
      end
      default: begin
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Retry
  // ----------------------------------------------------------------

  function automatic bit rollback_plausible(output string reason);
    longint oldest;
    oldest = (cycle - last_ckpt_done_cycle < 24) ? previous_established_seq : established_seq;

    if (xi_open && xi_busy_low_cycles + 6 >= int'(hold_limit)) begin
      reason = "XI hold limit";
      return 1'b1;
    end

    begin
      int total;
      total = 0;
      foreach (recent_stores[i]) begin
        if (recent_stores[i].seq > oldest) begin
          total += recent_stores[i].entries;
        end
      end
      if (total > STORE_SHARE) begin
        reason = "store share full";
        return 1'b1;
      end
    end

    for (int s = 0; s < 64; s++) begin
      int  excluded;
      bit  waiting_miss;
      excluded = 0;
      waiting_miss = 1'b0;
      foreach (set_lines[s][i]) begin
        line_record record;
        record = lines[set_lines[s][i]];
        if (record.stores_after(oldest)) begin
          excluded++;
        end
        if (record.presence != PRESENT && !record.upgrading && (load_waiting_for(record.line) || record.stores_after(oldest))) begin
          waiting_miss = 1'b1;
        end
      end
      if (excluded >= 4 && waiting_miss) begin
        reason = $sformatf("set %0d fully excluded", s);
        return 1'b1;
      end
    end
    reason = "";
    return 1'b0;
  endfunction

  function automatic void start_retry(int cause);
    in_retry = 1'b1;
    retry_cause = cause;
    retry_start_cycle = cycle - 1;
    restore_index = 0;
    retries_seen++;
    retry_fatal_expected = !checkpoint_valid;
    if (cause == CAUSE_ROLLBACK) begin
      string reason;
      rollbacks_seen++;
      if (!rollback_plausible(reason)) begin
        fail("retry", "the block rolled back with no cause that the ports show");
      end
      else begin
        note($sformatf("rollback started by the block (%s)", reason));
      end
      set_error_bit(ERR_ROLLBACK);
    end

    // the request accepted in the start cycle never executes
    retry_dropped_lines.delete();
    foreach (responses[i]) begin
      retry_dropped_lines.push_back(responses[i].line);
    end
    waiting_valid = 1'b0;
    deferred_valid = 1'b0;
    responses.delete();
    head_visible = 1'b0;
    pending_checkpoints.delete();

    // the line of a load's uncorrectable error leaves, if it is still the same unchanged copy
    retry_ue_line_valid = ue_line_valid;
    retry_ue_line = ue_line;
    if (ue_line_valid) begin
      line_record record;
      record = get_line(ue_line);
      if (record.fills == ue_line_fills && record.presence == PRESENT && !record.castout_active && record.changed != YES) begin
        if (record.changed == NO && !ue_line_uncertain) begin
          record.presence = ABSENT;
          record.given_up_cycle = cycle;
          set_hole[set_of_line(ue_line)] = 1'b1;
        end
        else begin
          record.presence = MAYBE;
        end
      end
      ue_line_valid = 1'b0;
    end

    // memory and registers return to the established checkpoint
    if (!retry_fatal_expected) begin
      foreach (lines[line]) begin
        line_record record;
        record = lines[line];
        while (record.stores.size() > 0 && record.stores[record.stores.size() - 1].seq > established_seq) begin
          void'(record.stores.pop_back());
        end
      end
      register_value = checkpoint_value;
    end
    else begin
      model_fatal = 1'b1;
    end
    disturb();
  endfunction

  function automatic void end_retry();
    in_retry = 1'b0;
    logged_mask = '0;
    recent_stores.delete();
    last_retry_end_cycle = cycle;
  endfunction

  // ----------------------------------------------------------------
  // Error events
  // ----------------------------------------------------------------

  function automatic void set_error_bit(int index);
    err_status[index] = 1'b1;
    err_change_cycle[index] = cycle;
    irq_change_cycle = cycle;
  endfunction

  function automatic void count_event(bit uncorrectable);
    if (uncorrectable) begin
      if (ue_count < 16'hFFFF) begin
        ue_count++;
      end
    end
    else begin
      if (ce_count < 16'hFFFF) begin
        ce_count++;
      end
    end
    count_change_cycle = cycle;
  endfunction

  function automatic bit fatal_injection_armed();
    return inject_armed && ((inject_mode == 2 && inject_target >= INJECT_STORE && inject_target <= INJECT_REPLAY)
                            || inject_target == INJECT_TAG);
  endfunction

  function automatic void consume_injection();
    inject_armed = 1'b0;
    err_inject[1:0] = 2'b00;
    inject_change_cycle = cycle;
  endfunction

  // ----------------------------------------------------------------
  // L2 receive channel
  // ----------------------------------------------------------------

  function automatic void fill_complete(line_t line, logic [2:0] cmd, line_bits_t bits);
    line_record record;
    line_t      others[$];
    line_t      candidates[$];
    int         maybe_count;
    int         set;

    record = get_line(line);
    set = set_of_line(line);
    if (!fetch_outstanding || fetch_line != line) begin
      fail("l2 channel", $sformatf("fill of %s without its FETCH", hex_line(line)));
    end
    fetch_outstanding = 1'b0;
    if (bits != record.l2_bits) begin
      fail("bench", $sformatf("L2 model filled %s with data other than its image", hex_line(line)));
    end

    // an unchanged victim leaves without a message
    maybe_count = 0;
    foreach (set_lines[set][i]) begin
      line_record other;
      other = lines[set_lines[set][i]];
      if (other.line != line && other.presence != ABSENT) begin
        others.push_back(other.line);
        if (other.presence == MAYBE) begin
          maybe_count++;
        end
        if (other.changed != YES) begin
          candidates.push_back(other.line);
        end
      end
    end
    if (others.size() >= 4 || (set_hole[set] && candidates.size() > 0)) begin
      if (others.size() == 4 && maybe_count == 0 && candidates.size() == 1 && !set_hole[set]) begin
        lines[candidates[0]].presence = ABSENT;
      end
      else begin
        foreach (candidates[i]) begin
          lines[candidates[i]].presence = MAYBE;
        end
      end
    end

    record.presence = PRESENT;
    record.state = cmd == RX_FILL_EX ? STATE_EX : STATE_RO;
    record.changed = record.stores.size() > 0 ? MAYBE : NO;
    record.castout_active = 1'b0;
    record.upgrading = 1'b0;
    record.fills++;
    set_epoch[set]++;
    if (xi_open && xi_line == line) begin
      xi_fill_after = 1'b1;
    end
  endfunction

  // A clean victim may leave at any time from the miss to its fill, so every candidate is uncertain meanwhile.
  function automatic void mark_possible_victims(line_t line);
    int set;
    int others;
    set = set_of_line(line);
    others = 0;
    foreach (set_lines[set][i]) begin
      if (set_lines[set][i] != line && lines[set_lines[set][i]].presence != ABSENT) begin
        others++;
      end
    end
    if (others >= 4 || set_hole[set]) begin
      foreach (set_lines[set][i]) begin
        line_record other;
        other = lines[set_lines[set][i]];
        if (other.line != line && other.presence != ABSENT && other.changed != YES) begin
          other.presence = MAYBE;
        end
      end
    end
    set_fetch_cycle[set] = cycle;
  endfunction

  function automatic void xi_accepted(line_t line, logic [2:0] cmd);
    line_record record;
    record = get_line(line);
    xi_open = 1'b1;
    xi_line = line;
    xi_cmd = cmd;
    xi_accept_cycle = cycle;
    xi_accept_retry = in_retry ? retries_seen : -1;
    xi_legal = legal_answers(record);
    xi_fill_after = 1'b0;
    xi_busy_low_cycles = 0;
    xi_hold_reported = 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // L2 transmit channel
  // ----------------------------------------------------------------

  // A line is absent from its FETCH on. For an upgrade the read-only copy is given up when FETCH_EX is sent,
  // and the FILL_EX installs it again in the same way, so an XI that crosses the fetch finds no line.
  function automatic void give_up_copy(line_record record, bit upgrade);
    if (record.presence != ABSENT) begin
      record.upgrading = upgrade && record.presence == PRESENT && record.state == STATE_RO;
      record.presence = ABSENT;
      record.given_up_cycle = cycle;
    end
    if (xi_open && xi_line == record.line) begin
      xi_legal |= ANSWER_MISS;
    end
  endfunction

  function automatic void tx_first_beat(logic [2:0] cmd, line_t line);
    line_record record;
    record = get_line(line);
    // An XI looked up before a retry's start is answered ahead of the replay, and one that arrives during the
    // retry after it, so no answer falls in the register stream or answers an XI taken during the retry.
    if (cmd >= TX_XI_DATA && in_retry && !model_fatal) begin
      if (xi_open && xi_accept_retry == retries_seen) begin
        fail("xi", $sformatf("XI to %s taken during the retry in cycle %0d answered before rty_done", hex_line(line), xi_accept_cycle));
      end
      else if (restore_index > 0) begin
        fail("xi", $sformatf("XI to %s answered during the retry after %0d core_rest transfers", hex_line(line), restore_index));
      end
    end
    tx_low_bound = record.stores_before(established_seq);
    if (cmd == TX_CASTOUT && !model_fatal) begin
      if (record.presence == ABSENT) begin
        fail("l2 channel", $sformatf("CASTOUT of %s, which is not in the cache", hex_line(line)));
      end
      else if (record.presence == PRESENT && (record.state != STATE_EX || record.changed == NO)) begin
        fail("l2 channel", $sformatf("CASTOUT of %s, which is %s and %s", hex_line(line),
                                     record.state == STATE_EX ? "exclusive" : "read-only",
                                     record.changed == NO ? "unchanged" : "changed"));
      end
      record.presence = ABSENT;
      record.castout_active = 1'b1;
      if (xi_open && xi_line == line) begin
        xi_legal |= ANSWER_MISS;
      end
    end
  endfunction

  function automatic void tx_complete(logic [2:0] cmd, line_t line, line_bits_t bits);
    line_record record;
    int         high_bound;
    record = get_line(line);
    high_bound = record.stores_before(established_seq);

    case (cmd)
      TX_FETCH_RO: begin
        if (!model_fatal && cycle - last_retry_end_cycle > 40 && !in_retry) begin
          if (!load_waiting_for(line) && !(waiting_valid && waiting_op == OP_LOAD)) begin
            fail("l2 channel", $sformatf("FETCH_RO of %s with no load waiting for it", hex_line(line)));
          end
          else if (record.presence == PRESENT && !line_in_transition(line)) begin
            fail("l2 channel", $sformatf("FETCH_RO of %s, which is in the cache", hex_line(line)));
          end
        end
        fetch_outstanding = 1'b1;
        fetch_line = line;
        mark_possible_victims(line);
        give_up_copy(record, 1'b0);
      end
      TX_FETCH_EX: begin
        if (!model_fatal && cycle - last_retry_end_cycle > 40 && !in_retry) begin
          if (!record.stores_after(established_seq) && !(waiting_valid && waiting_op == OP_STORE)) begin
            fail("l2 channel", $sformatf("FETCH_EX of %s with no store waiting for it", hex_line(line)));
          end
          else if (record.presence == PRESENT && record.state == STATE_EX && !line_in_transition(line)) begin
            fail("l2 channel", $sformatf("FETCH_EX of %s, which is held exclusive", hex_line(line)));
          end
        end
        fetch_outstanding = 1'b1;
        fetch_line = line;
        mark_possible_victims(line);
        give_up_copy(record, 1'b1);
      end
      TX_CASTOUT: begin
        record.castout_active = 1'b0;
        if (model_fatal || (inject_target == INJECT_CASTOUT && inject_mode == 2 && cycle - inject_change_cycle < 30)) begin
          record.l2_bits = bits;
        end
        else begin
          check_write_back("CASTOUT", line, bits, tx_low_bound, high_bound);
        end
      end
      TX_XI_DATA, TX_XI_CLEAN, TX_XI_MISS: begin
        int answer;
        answer = cmd == TX_XI_DATA ? ANSWER_DATA : (cmd == TX_XI_CLEAN ? ANSWER_CLEAN : ANSWER_MISS);
        if (xi_open && xi_line == line) begin
          if (answer == ANSWER_MISS && (xi_legal & answer) == 0 && set_fetch_cycle[set_of_line(line)] >= xi_accept_cycle - 16
              && record.changed != YES && fetch_line != line) begin
            xi_legal |= ANSWER_MISS;
          end
          if (!model_fatal && (xi_legal & answer) == 0) begin
            fail("xi", $sformatf("answer %s to %s of %s, expected%s", answer_names(answer),
                                 xi_cmd == RX_XI_INV ? "XI_INV" : "XI_RO", hex_line(line), answer_names(xi_legal)));
          end
          if (cmd == TX_XI_DATA) begin
            if (model_fatal || (inject_target == INJECT_CASTOUT && inject_mode == 2 && cycle - inject_change_cycle < 30)) begin
              record.l2_bits = bits;
            end
            else begin
              check_write_back("XI_DATA", line, bits, tx_low_bound, high_bound);
            end
          end
          if (fetch_outstanding && fetch_line == line) begin
            // the line stays absent for the fetch that crossed the XI
            record.presence = ABSENT;
            record.changed = NO;
          end
          else if (!xi_fill_after) begin
            if (xi_cmd == RX_XI_INV || cmd == TX_XI_MISS) begin
              if (record.presence != ABSENT) begin
                set_hole[set_of_line(line)] = 1'b1;
              end
              record.presence = ABSENT;
            end
            else begin
              record.presence = PRESENT;
              record.state = STATE_RO;
            end
            record.changed = NO;
          end
          xi_open = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= REG_UE_COUNT;
  endfunction

  function automatic logic [31:0] apply_strobes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobes);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobes[i]) begin
        result[8*i +: 8] = new_value[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic void reset_axi_state();
    ckpt_thresh = 8'(CKPT_THRESH_RESET);
    hold_limit = 16'(HOLD_LIMIT_RESET);
    err_inject = '0;
    err_status = '0;
    irq_enable = '0;
    ce_count = 0;
    ue_count = 0;
    inject_armed = 1'b0;
    aw_seen = 1'b0;
    w_seen = 1'b0;
    write_noted = 1'b0;
    ar_seen = 1'b0;
    irq_change_cycle = cycle;
    control_write_cycle = cycle;
    count_change_cycle = cycle;
    inject_change_cycle = cycle;
    for (int i = 0; i < 4; i++) begin
      err_change_cycle[i] = cycle;
    end
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] merged;
    control_write_cycle = cycle;
    case (address)
      REG_CKPT_THRESH: begin
        merged = apply_strobes({24'h0, ckpt_thresh}, data, strobes);
        ckpt_thresh = merged[7:0];
      end
      REG_HOLD_LIMIT: begin
        merged = apply_strobes({16'h0, hold_limit}, data, strobes);
        hold_limit = merged[15:0];
      end
      REG_ERR_INJECT: begin
        merged = apply_strobes({27'h0, err_inject}, data, strobes);
        err_inject = merged[4:0];
        inject_change_cycle = cycle;
        inject_mode = int'(err_inject[1:0]);
        inject_target = int'(err_inject[4:2]);
        inject_armed = (inject_mode == 1 || inject_mode == 2) && inject_target <= INJECT_TAG;
        if (inject_armed && inject_target == INJECT_LOAD && inject_mode == 2) begin
          load_ue_expected = 1;
        end
        disturb();
      end
      REG_ERR_STATUS: begin
        if (strobes[0]) begin
          for (int i = 0; i < 4; i++) begin
            if (data[i] && err_status[i]) begin
              err_status[i] = 1'b0;
              err_change_cycle[i] = cycle;
            end
          end
          irq_change_cycle = cycle;
        end
      end
      REG_IRQ_EN: begin
        merged = apply_strobes({28'h0, irq_enable}, data, strobes);
        irq_enable = merged[3:0];
        irq_change_cycle = cycle;
      end
      REG_CE_COUNT: begin
        ce_count = 0;
        count_change_cycle = cycle;
      end
      REG_UE_COUNT: begin
        ue_count = 0;
        count_change_cycle = cycle;
      end
      default: begin
      end
    endcase
  endfunction

  // Fields that are still moving in the read window are not compared.
  function automatic void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    logic [31:0] expected;
    logic [31:0] compare_mask;
    longint      window_start;
    window_start = ar_cycle - 6;
    expected = '0;
    compare_mask = '1;

    if (!mapped(address)) begin
      if (response != RESP_SLVERR || data != 32'h0) begin
        fail("axi", $sformatf("read of unmapped %03h gave %08h response %0d, expected 0 and SLVERR", address, data, response));
      end
      return;
    end
    if (response != RESP_OKAY) begin
      fail("axi", $sformatf("read of %03h answered %0d, expected OKAY", address, response));
    end

    case (address)
      REG_ID: expected = ID_VALUE;
      REG_CTRL: expected = 32'h0;
      REG_STATUS: begin
        int span;
        span = int'(cycle - window_start) + 1;
        for (int b = 0; b < 5; b++) begin
          bit seen_zero;
          bit seen_one;
          seen_zero = 1'b0;
          seen_one = 1'b0;
          for (int i = 0; i < span && i < status_history.size(); i++) begin
            if (status_history[status_history.size() - 1 - i][b]) begin
              seen_one = 1'b1;
            end
            else begin
              seen_zero = 1'b1;
            end
          end
          if ((seen_one && seen_zero) || (b == 4 && seen_one)) begin
            compare_mask[b] = 1'b0;
          end
          expected[b] = seen_one;
        end
        // LOG_STORE once the buffer has drained, LOG_REG once updates are written
        if (log_settled() && pending_checkpoints.size() == 0 && !in_retry
            && cycle - last_ckpt_done_cycle > 8 && cycle - last_retry_end_cycle > 8 && !model_fatal) begin
          expected[15:8] = 8'(store_entries_since_checkpoint());
        end
        else begin
          compare_mask[15:8] = '0;
        end
        if (cycle - last_update_cycle > 16 && !in_retry && cycle - last_ckpt_done_cycle > 8 && cycle - last_retry_end_cycle > 8 && !model_fatal) begin
          expected[22:16] = 7'(logged_registers());
        end
        else begin
          compare_mask[22:16] = '0;
        end
        if (model_fatal) begin
          compare_mask[4:2] = '0;
        end
      end
      REG_CKPT_THRESH: expected = {24'h0, ckpt_thresh};
      REG_HOLD_LIMIT: expected = {16'h0, hold_limit};
      REG_ERR_INJECT: begin
        expected = {27'h0, err_inject};
        if (inject_change_cycle >= window_start - 4) begin
          compare_mask[1:0] = '0;
        end
      end
      REG_ERR_STATUS: begin
        expected = {28'h0, err_status};
        for (int i = 0; i < 4; i++) begin
          if (err_change_cycle[i] >= window_start - 4) begin
            compare_mask[i] = 1'b0;
          end
        end
      end
      REG_IRQ_EN: expected = {28'h0, irq_enable};
      REG_CE_COUNT: begin
        expected = 32'(ce_count);
        if (count_change_cycle >= window_start - 4) begin
          compare_mask = '0;
        end
      end
      REG_UE_COUNT: begin
        expected = 32'(ue_count);
        if (count_change_cycle >= window_start - 4) begin
          compare_mask = '0;
        end
      end
      default: begin
      end
    endcase

    if (((data ^ expected) & compare_mask) != 0) begin
      fail("axi", $sformatf("read of %03h gave %08h, expected %08h (compared bits %08h)", address, data, expected, compare_mask));
    end
  endfunction

  // ----------------------------------------------------------------
  // Queries for the tests
  // ----------------------------------------------------------------

  function automatic int line_presence(line_t line);
    if (!lines.exists(line)) begin
      return ABSENT;
    end
    return lines[line].presence;
  endfunction

  function automatic qword_t expected_qword(line_t line, int quadword);
    line_record record;
    record = get_line(line);
    return record.view(quadword);
  endfunction

  function automatic bit responses_pending();
    return responses.size() > 0 || waiting_valid;
  endfunction

  function automatic int unwritten_lines();
    int count;
    count = 0;
    foreach (lines[line]) begin
      if (lines[line].stores.size() > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void list_dirty_lines(ref line_t result[$]);
    foreach (lines[line]) begin
      if (lines[line].stores.size() > 0 || lines[line].presence != ABSENT) begin
        result.push_back(line);
      end
    end
  endfunction

  function automatic void final_memory_check();
    foreach (lines[line]) begin
      if (lines[line].stores.size() > 0) begin
        fail("memory", $sformatf("%0d stores to %s never reached the L2 after the flush", lines[line].stores.size(), hex_line(line)));
      end
    end
  endfunction

  // The array bench has flipped bits of one doubleword of the line as the cache holds it now.
  function automatic void plant_error(line_t line, int quadword, bit double);
    plant_valid = 1'b1;
    plant_line = line;
    plant_quadword = quadword;
    plant_double = double;
    plant_fills = get_line(line).fills;
    plant_credit = 0;
    plant_pulses = 0;
  endfunction

  function automatic void remove_planted_error();
    if (plant_credit > 0) begin
      fail("error", $sformatf("%0d loads of %s quadword %0d with a planted %s error gave no %s pulse", plant_credit, hex_line(plant_line),
                              plant_quadword, plant_double ? "double-bit" : "single-bit", plant_double ? "rty_err_ue" : "rty_err_ce"));
    end
    plant_valid = 1'b0;
    plant_credit = 0;
  endfunction

  function automatic int planted_pulses();
    return plant_pulses;
  endfunction

  function automatic bit last_retry_was_rollback();
    return retry_cause == CAUSE_ROLLBACK;
  endfunction

  function automatic bit injection_pending();
    return inject_armed || load_ue_expected > 0;
  endfunction

  // ----------------------------------------------------------------
  // Per-cycle checks
  // ----------------------------------------------------------------

  initial begin
    trace = $test$plusargs("trace");
    seq_counter = 1;
    established_seq = 0;
    previous_established_seq = 0;
    reset_axi_state();
    for (int i = 0; i < REGISTERS; i++) begin
      register_value[i] = '0;
      checkpoint_value[i] = '0;
    end
    previous_take_cycle = -100;
    last_retry_end_cycle = -1000;
    last_ckpt_done_cycle = -1000;
  end

  always @(posedge clk) begin
    bit core_quiet;
    bit core_deep_reset;
    bit axi_edge;
    bit axi_quiet;

    axi_edge = axi_edge_next;
    edges_seen++;

    if (core_req_valid && core_req_ready || core_rsp_valid && core_rsp_ready || core_upd_valid && core_upd_ready
        || core_rest_valid && core_rest_ready || l2_tx_valid && l2_tx_ready || l2_rx_valid && l2_rx_ready) begin
      last_activity_cycle = cycle;
    end

    // port trace on +trace
    if (trace) begin
      if (core_req_valid && core_req_ready) begin
        $display("trace %0d req op %0d addr %03h be %04h data %032h", cycle, core_req_op, {core_req_addr, 4'h0},
                 core_req_be, core_req_data);
      end
      if (waiting_valid) begin
        $display("trace %0d ra %07h kill %0d", cycle, {core_ra_addr, 13'h0}, core_ra_kill);
      end
      if (core_rsp_valid && core_rsp_ready) begin
        $display("trace %0d rsp %032h err %0d", cycle, core_rsp_data, core_rsp_err);
      end
      if (core_upd_valid && core_upd_ready) begin
        $display("trace %0d upd r%0d %016h", cycle, core_upd_data[69:64], core_upd_data[63:0]);
      end
      if (core_rest_valid && core_rest_ready) begin
        $display("trace %0d rest r%0d %016h", cycle, core_rest_data[69:64], core_rest_data[63:0]);
      end
      if (l2_tx_valid && l2_tx_ready) begin
        $display("trace %0d tx cmd %0d line %s data %032h", cycle, l2_tx_cmd, hex_line(l2_tx_addr), l2_tx_data);
      end
      if (l2_rx_valid && l2_rx_ready) begin
        $display("trace %0d rx cmd %0d line %s data %032h", cycle, l2_rx_cmd, hex_line(l2_rx_addr), l2_rx_data);
      end
      if (rty_req || rty_busy || rty_done || rty_fwd || rty_ckpt_done || rty_err_ce || rty_err_ue || rty_fatal) begin
        $display("trace %0d rty req %0d busy %0d done %0d fwd %0d ckpt_req %0d ckpt_done %0d ce %0d ue %0d fatal %0d",
                 cycle, rty_req, rty_busy, rty_done, rty_fwd, rty_ckpt_req, rty_ckpt_done, rty_err_ce, rty_err_ue, rty_fatal);
      end
      if (axi_edge && axi_awvalid && axi_awready) begin
        $display("trace %0d aw %03h", cycle, axi_awaddr);
      end
      if (axi_edge && axi_wvalid && axi_wready) begin
        $display("trace %0d w %08h strb %0h", cycle, axi_wdata, axi_wstrb);
      end
      if (axi_edge && axi_bvalid && axi_bready) begin
        $display("trace %0d b %0d", cycle, axi_bresp);
      end
      if (axi_edge && axi_arvalid && axi_arready) begin
        $display("trace %0d ar %03h", cycle, axi_araddr);
      end
      if (axi_edge && axi_rvalid && axi_rready) begin
        $display("trace %0d r %08h resp %0d", cycle, axi_rdata, axi_rresp);
      end
      $display("trace %0d ready req %0d upd %0d rx %0d tx_valid %0d ckpt_req %0d", cycle, core_req_ready, core_upd_ready,
               l2_rx_ready, l2_tx_valid, rty_ckpt_req);
    end

    // ---------------------------------------------------------------
    // Reset windows
    // ---------------------------------------------------------------

    // nothing is judged before each reset has acted once
    if (edges_seen > 2 && !rst_sample_1 && !rst_sample_2) begin
      core_started = 1'b1;
    end
    if (axi_edges_seen > 2 && !axi_sample_1 && !axi_sample_2) begin
      axi_started = 1'b1;
    end
    core_quiet = core_started && (!rst_sample_1 || !rst_sample_2);
    core_deep_reset = core_started && !rst_sample_1 && !rst_sample_2;
    axi_quiet = axi_started && (!axi_sample_1 || !axi_sample_2);

    if (core_started && l2_tx_reset !== !rst_sample_1) begin
      fail("reset", $sformatf("l2_tx_reset is %b, expected %b", l2_tx_reset, !rst_sample_1));
    end

    if (core_quiet) begin
      if (core_req_ready || core_rsp_valid || core_upd_ready || core_rest_valid || l2_tx_valid || l2_rx_ready) begin
        fail("reset", $sformatf("core-domain valid or ready high in reset (req_ready %b rsp_valid %b upd_ready %b rest_valid %b tx_valid %b rx_ready %b)",
                                core_req_ready, core_rsp_valid, core_upd_ready, core_rest_valid, l2_tx_valid, l2_rx_ready));
      end
    end
    if (core_deep_reset) begin
      if (rty_busy || rty_done || rty_fwd || rty_fatal || rty_ckpt_done || rty_ckpt_req || rty_err_ce || rty_err_ue) begin
        fail("reset", "retry signals not at their reset values in reset");
      end
    end
    if (axi_quiet) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid || axi_irq) begin
        fail("reset", "AXI valid, ready or irq high in the AXI reset");
      end
    end

    if (!core_started || !rst_sample_1) begin
      reset_core_state();
    end
    else begin

      // -------------------------------------------------------------
      // Checkpoint, ahead of a retry that starts in the same cycle
      // -------------------------------------------------------------

      if (rty_ckpt_done) begin
        if (in_retry) begin
          fail("retry", "rty_ckpt_done during a retry");
        end
        else if (pending_checkpoints.size() == 0) begin
          fail("core", "rty_ckpt_done with no checkpoint pending");
        end
        else begin
          checkpoint_t checkpoint;
          checkpoint = pending_checkpoints.pop_front();
          previous_established_seq = established_seq;
          established_seq = checkpoint.seq;
          checkpoint_value = checkpoint.registers;
          if (checkpoint.all_written) begin
            checkpoint_valid = 1'b1;
          end
          logged_mask = '0;
          foreach (lines[line]) begin
            if (lines[line].stores_before(established_seq) > 0 && lines[line].presence == PRESENT && lines[line].state == STATE_EX) begin
              lines[line].changed = YES;
            end
          end
          if (xi_open && lines[xi_line].changed == YES) begin
            xi_legal |= ANSWER_DATA;
          end
          while (recent_stores.size() > 0 && recent_stores[0].seq < established_seq) begin
            void'(recent_stores.pop_front());
          end
          last_ckpt_done_cycle = cycle;
          checkpoints_done++;
          if (deferred_valid) begin
            write_register(deferred_register, deferred_value);
            deferred_valid = 1'b0;
            last_update_cycle = cycle;
          end
        end
      end


      // -------------------------------------------------------------
      // Retry start and end
      // -------------------------------------------------------------

      if (rty_busy && !previous_busy) begin
        if (previous_rty_req) begin
          start_retry(CAUSE_REQ);
        end
        else if (ctrl_arriving && ctrl_arrival_cycle == cycle - 1) begin
          start_retry(CAUSE_CTRL);
        end
        else begin
          start_retry(CAUSE_ROLLBACK);
        end
      end
      else if (previous_rty_req && !previous_busy && !rty_busy && edges_seen > 3) begin
        fail("retry", "rty_req was high with rty_busy low, and no retry started");
      end
      if (!rty_busy && previous_busy && !previous_done) begin
        fail("retry", "rty_busy fell without rty_done in its last cycle");
      end
      if (rty_busy && previous_done) begin
        fail("retry", "rty_busy still high after rty_done");
      end
      if (rty_done && !rty_busy) begin
        fail("retry", "rty_done outside rty_busy");
      end
      if (rty_fwd && !rty_done) begin
        fail("retry", "rty_fwd without rty_done");
      end
      if (in_retry && cycle - retry_start_cycle == 1000) begin
        fail("retry", $sformatf("rty_busy still high 1000 cycles after the retry started in cycle %0d, %0d core_rest transfers so far",
                                retry_start_cycle, restore_index));
      end
      // CTRL.RETRY at the core domain, ignored while rty_busy is high
      if (ctrl_arriving && cycle == ctrl_arrival_cycle + 1) begin
        if (!previous_busy && !rty_busy) begin
          fail("retry", $sformatf("a write of CTRL.RETRY reached the core domain in cycle %0d and started no retry", ctrl_arrival_cycle));
        end
        ctrl_arriving = 1'b0;
      end

      // -------------------------------------------------------------
      // Core request
      // -------------------------------------------------------------

      if (waiting_valid) begin
        waiting_valid = 1'b0;
        process_request(waiting_op, waiting_addr, waiting_be, waiting_data, waiting_cycle, core_ra_addr, core_ra_kill);
      end
      if (core_req_valid && core_req_ready) begin
        if (in_retry) begin
          fail("core", "request accepted during a retry");
        end
        waiting_valid = !in_retry;
        waiting_op = core_req_op;
        waiting_addr = core_req_addr;
        waiting_be = core_req_be;
        waiting_data = core_req_data;
        waiting_cycle = cycle;
        waiting_registers = register_value;
        waiting_all_written = written_mask == '1;
      end
      if (in_retry && (core_req_ready || core_upd_ready)) begin
        fail("core", "core_req_ready or core_upd_ready high during a retry");
      end
      begin
        int outstanding;
        outstanding = responses.size() + (waiting_valid && waiting_op == OP_LOAD ? 1 : 0);
        if (outstanding > 6) begin
          fail("core", $sformatf("%0d load responses outstanding, the block holds six", outstanding));
        end
      end

      // -------------------------------------------------------------
      // Load response
      // -------------------------------------------------------------

      if (core_rsp_valid) begin
        if (in_retry) begin
          fail("core", "load response during a retry");
        end
        if (responses.size() == 0) begin
          fail("core", "load response with no load outstanding");
        end
        else begin
          if (!head_visible) begin
            head_visible = 1'b1;
            head_first_cycle = cycle;
          end
          if (core_rsp_ready) begin
            response_t entry;
            int        latency;
            entry = responses.pop_front();
            latency = int'(head_first_cycle - entry.accept_cycle);
            load_responses++;
            if (record_responses) begin
              response_cycles.push_back(cycle);
            end

            if (entry.planted && plant_valid && lines[entry.line].fills == plant_fills && !model_fatal) begin
              if (core_rsp_err != plant_double) begin
                fail("core", $sformatf("load of %s quadword %0d with a planted %s error returned core_rsp_err %0b", hex_line(entry.line),
                                       entry.quadword, plant_double ? "double-bit" : "single-bit", core_rsp_err));
              end
              else if (!plant_double && core_rsp_data != entry.expected) begin
                fail("core", $sformatf("load of %s quadword %0d with a planted single-bit error returned %032h, expected %032h",
                                       hex_line(entry.line), entry.quadword, core_rsp_data, entry.expected));
              end
            end
            else if (core_rsp_err) begin
              if (load_ue_expected == 0 && !model_fatal) begin
                fail("core", $sformatf("core_rsp_err on the load of %s quadword %0d with no error injected", hex_line(entry.line), entry.quadword));
              end
              if (load_ue_expected > 0) begin
                load_ue_expected--;
              end
            end
            else if (!model_fatal && core_rsp_data != entry.expected) begin
              fail("core", $sformatf("load of %s quadword %0d accepted in cycle %0d returned %032h, expected %032h",
                                     hex_line(entry.line), entry.quadword, entry.accept_cycle, core_rsp_data, entry.expected));
            end

            if (entry.hit_candidate && last_disturb_cycle < entry.accept_cycle - 8 && previous_take_cycle <= entry.accept_cycle + HIT_LATENCY - 1
                && !model_fatal) begin
              if (latency != HIT_LATENCY) begin
                fail("core", $sformatf("load hit of %s accepted in cycle %0d answered after %0d cycles, expected %0d",
                                       hex_line(entry.line), entry.accept_cycle, latency, HIT_LATENCY));
              end
              if (latency > max_hit_latency) begin
                max_hit_latency = latency;
              end
              hit_count++;
            end

            if (entry.absent_certain && lines[entry.line].fills == entry.fills_seen && !model_fatal) begin
              fail("core", $sformatf("load of %s answered without a fill of the absent line", hex_line(entry.line)));
            end
            if (lines[entry.line].presence == MAYBE && lines[entry.line].fills == entry.fills_seen
                && set_epoch[set_of_line(entry.line)] == entry.set_epoch && !line_in_transition(entry.line)) begin
              lines[entry.line].presence = PRESENT;
            end

            if (core_rsp_err && lines[entry.line].presence == PRESENT && lines[entry.line].changed != YES
                && !line_in_transition(entry.line)) begin
              ue_line_valid = 1'b1;
              ue_line = entry.line;
              ue_line_fills = lines[entry.line].fills;
              ue_line_uncertain = lines[entry.line].changed == MAYBE;
            end

            previous_take_cycle = cycle;
            head_visible = 1'b0;
          end
        end
      end

      // -------------------------------------------------------------
      // Register update and restore
      // -------------------------------------------------------------

      if (pending_checkpoints.size() > 0 && core_upd_ready) begin
        fail("core", "core_upd_ready high between a checkpoint's acceptance and rty_ckpt_done");
      end
      if (core_upd_valid && core_upd_ready) begin
        int          register;
        logic [63:0] value;
        register = int'(core_upd_data[69:64]);
        value = core_upd_data[63:0];
        if (in_retry) begin
          fail("core", "register update accepted during a retry");
        end
        if (cycle - last_update_accept_cycle < longint'(UPDATE_SPACING)) begin
          fail("core", $sformatf("register updates accepted %0d cycles apart, the block takes one every %0d at most",
                                 cycle - last_update_accept_cycle, UPDATE_SPACING));
        end
        last_update_accept_cycle = cycle;
        if (core_req_valid && core_req_ready && core_req_op == OP_CKPT) begin
          deferred_valid = 1'b1;
          deferred_register = register;
          deferred_value = value;
        end
        else begin
          write_register(register, value);
        end
        last_update_cycle = cycle;
      end

      if (core_rest_valid && !in_retry) begin
        fail("core", "core_rest_valid outside a retry");
      end
      if (core_rest_valid && core_rest_ready && in_retry) begin
        if (retry_fatal_expected) begin
          fail("retry", "core_rest transfer in a retry without a valid checkpoint");
        end
        else if (restore_index >= REGISTERS) begin
          fail("retry", "more than 64 core_rest transfers");
        end
        else begin
          if (int'(core_rest_data[69:64]) != restore_index) begin
            fail("retry", $sformatf("core_rest transfer %0d carries register %0d", restore_index, core_rest_data[69:64]));
          end
          else if (!model_fatal && core_rest_data[63:0] != checkpoint_value[restore_index]) begin
            fail("retry", $sformatf("register %0d restored as %016h, checkpoint holds %016h", restore_index, core_rest_data[63:0], checkpoint_value[restore_index]));
          end
        end
        restore_index++;
        last_restore_cycle = cycle;
      end

      // -------------------------------------------------------------
      // Retry and error outputs
      // -------------------------------------------------------------

      if (rty_done && in_retry) begin
        if (retry_fatal_expected) begin
          if (restore_index != 0) begin
            fail("retry", "registers streamed in a retry without a valid checkpoint");
          end
          if (!rty_fatal) begin
            fail("retry", "retry without a valid checkpoint ended without rty_fatal");
          end
        end
        else if (restore_index != REGISTERS && !model_fatal) begin
          fail("retry", $sformatf("retry ended after %0d core_rest transfers, expected 64", restore_index));
        end
        if (rty_fwd != (retry_cause == CAUSE_ROLLBACK)) begin
          fail("retry", $sformatf("rty_fwd is %b at rty_done of a retry %s", rty_fwd, retry_cause == CAUSE_ROLLBACK ? "the block started" : "requested from outside"));
        end
      end
      if (!rty_busy && previous_busy) begin
        end_retry();
      end

      // A fatal uncorrectable error pulses rty_err_ue and raises rty_fatal, in either order, and counts once.
      if (rty_err_ue) begin
        if (plant_credit > 0 && plant_double) begin
          plant_credit--;
          plant_pulses++;
          set_error_bit(ERR_UE);
          count_event(1'b1);
          ue_events++;
        end
        else if (inject_armed && inject_mode == 2 && inject_target == INJECT_LOAD) begin
          consume_injection();
          set_error_bit(ERR_UE);
          count_event(1'b1);
          ue_events++;
          // The pulse can follow the start edge of a retry that drops the load's response. Whether that retry
          // invalidates this line or the one recorded before is left open.
          if (in_retry) begin
            load_ue_expected = 0;
            if (retry_ue_line_valid && get_line(retry_ue_line).presence == ABSENT) begin
              get_line(retry_ue_line).presence = MAYBE;
            end
            foreach (retry_dropped_lines[i]) begin
              line_record record;
              record = get_line(retry_dropped_lines[i]);
              if (record.presence == PRESENT && record.changed != YES) begin
                record.presence = MAYBE;
              end
            end
          end
        end
        else if (fatal_injection_armed()) begin
          consume_injection();
          set_error_bit(ERR_UE);
          count_event(1'b1);
          ue_events++;
          fatal_ue_waiting = 1'b1;
          fatal_event_cycle = cycle;
        end
        else if (fatal_rise_waiting) begin
          fatal_rise_waiting = 1'b0;
        end
        else begin
          fail("error", "rty_err_ue pulsed with no double-bit or tag parity error injected");
        end
      end

      if (rty_fatal && !previous_fatal) begin
        if (fatal_ue_waiting) begin
          fatal_ue_waiting = 1'b0;
        end
        else if (fatal_injection_armed()) begin
          consume_injection();
          set_error_bit(ERR_UE);
          count_event(1'b1);
          ue_events++;
          fatal_rise_waiting = 1'b1;
          fatal_event_cycle = cycle;
        end
        else if (!(in_retry && retry_fatal_expected)) begin
          fail("retry", "rty_fatal rose with no cause that the ports show");
        end
        // a retry before the first full checkpoint sets FATAL alone and counts nothing
        set_error_bit(ERR_FATAL);
        model_fatal = 1'b1;
      end
      if (!rty_fatal && previous_fatal) begin
        fail("retry", "rty_fatal fell without a core reset");
      end
      if (fatal_ue_waiting && cycle - fatal_event_cycle > longint'(FATAL_PAIR_CYCLES)) begin
        fail("error", $sformatf("rty_err_ue of a fatal error in cycle %0d, and rty_fatal still low", fatal_event_cycle));
        fatal_ue_waiting = 1'b0;
      end
      if (fatal_rise_waiting && cycle - fatal_event_cycle > longint'(FATAL_PAIR_CYCLES)) begin
        fail("error", $sformatf("rty_fatal rose on an uncorrectable error in cycle %0d with no rty_err_ue pulse", fatal_event_cycle));
        fatal_rise_waiting = 1'b0;
      end

      if (rty_err_ce) begin
        if (plant_credit > 0 && !plant_double) begin
          plant_credit--;
          plant_pulses++;
        end
        else if (inject_armed && inject_mode == 1 && inject_target <= INJECT_REPLAY) begin
          consume_injection();
        end
        else begin
          fail("error", "rty_err_ce pulsed with no single-bit error injected");
        end
        set_error_bit(ERR_CE);
        count_event(1'b0);
        ce_events++;
      end

      // -------------------------------------------------------------
      // L2 receive
      // -------------------------------------------------------------

      if (l2_rx_valid && l2_rx_ready) begin
        disturb();
        if (rx_in_fill) begin
          if (l2_rx_cmd != rx_cmd_q || l2_rx_addr != rx_line_q) begin
            fail("bench", "L2 model changed a fill between beats");
          end
          rx_bits[128*rx_beats +: 128] = l2_rx_data;
          rx_beats++;
          if (rx_beats == LINE_BEATS) begin
            rx_in_fill = 1'b0;
            fill_complete(rx_line_q, rx_cmd_q, rx_bits);
          end
        end
        else if (l2_rx_cmd == RX_FILL_RO || l2_rx_cmd == RX_FILL_EX) begin
          rx_in_fill = 1'b1;
          rx_cmd_q = l2_rx_cmd;
          rx_line_q = l2_rx_addr;
          rx_bits[127:0] = l2_rx_data;
          rx_beats = 1;
        end
        else begin
          xi_accepted(l2_rx_addr, l2_rx_cmd);
        end
      end

      // -------------------------------------------------------------
      // L2 transmit
      // -------------------------------------------------------------

      if (l2_tx_valid && l2_tx_ready) begin
        disturb();
        if (!tx_in_message) begin
          tx_first_beat(l2_tx_cmd, l2_tx_addr);
          if (l2_tx_cmd == TX_CASTOUT || l2_tx_cmd == TX_XI_DATA) begin
            tx_in_message = 1'b1;
            tx_cmd_q = l2_tx_cmd;
            tx_line_q = l2_tx_addr;
            tx_bits[127:0] = l2_tx_data;
            tx_beats = 1;
          end
          else begin
            tx_complete(l2_tx_cmd, l2_tx_addr, '0);
          end
        end
        else begin
          tx_bits[128*tx_beats +: 128] = l2_tx_data;
          tx_beats++;
          if (tx_beats == LINE_BEATS) begin
            tx_in_message = 1'b0;
            tx_complete(tx_cmd_q, tx_line_q, tx_bits);
          end
        end
      end

      // -------------------------------------------------------------
      // Held cross-interrogate
      // -------------------------------------------------------------

      if (xi_open) begin
        if (!rty_busy) begin
          xi_busy_low_cycles++;
        end
        if (xi_busy_low_cycles > 200 && !xi_hold_reported && !model_fatal && !in_retry
            && !lines[xi_line].stores_after(established_seq) && cycle - last_ckpt_done_cycle > 100 && cycle - last_retry_end_cycle > 100) begin
          fail("xi", $sformatf("XI to %s held for 200 cycles, but no store since the checkpoint touched the line", hex_line(xi_line)));
          xi_hold_reported = 1'b1;
        end
        if (xi_busy_low_cycles > 120 && !xi_hold_reported && !rty_ckpt_req && !in_retry && !model_fatal
            && cycle - last_ckpt_done_cycle > 120 && cycle - last_retry_end_cycle > 60) begin
          fail("xi", $sformatf("XI to %s held for 120 cycles with rty_ckpt_req low", hex_line(xi_line)));
          xi_hold_reported = 1'b1;
        end
      end

      // -------------------------------------------------------------
      // Checkpoint request level once the log is still
      // -------------------------------------------------------------

      if (log_settled() && pending_checkpoints.size() == 0 && !in_retry && !xi_open
          && !model_fatal && cycle - last_ckpt_done_cycle > 8 && cycle - last_retry_end_cycle > 8 && cycle - control_write_cycle > 16
          && ckpt_thresh != 0 && edges_seen > 20) begin
        bit expected_request;
        expected_request = store_entries_since_checkpoint() >= int'(ckpt_thresh);
        if (rty_ckpt_req != expected_request) begin
          fail("retry", $sformatf("rty_ckpt_req is %b with %0d store entries logged and CKPT_THRESH %0d",
                                  rty_ckpt_req, store_entries_since_checkpoint(), ckpt_thresh));
          last_activity_cycle = cycle;
        end
      end
    end

    // ---------------------------------------------------------------
    // AXI side
    // ---------------------------------------------------------------

    if (axi_edge) begin
      axi_edges_seen++;
      if (!axi_started || !axi_sample_1) begin
        reset_axi_state();
      end
      else begin
        if (axi_awvalid && axi_awready) begin
          if (aw_seen) begin
            fail("axi", "second write address before the write response");
          end
          aw_seen = 1'b1;
          aw_address = axi_awaddr;
        end
        if (axi_wvalid && axi_wready) begin
          if (w_seen) begin
            fail("axi", "second write data before the write response");
          end
          w_seen = 1'b1;
          w_data = axi_wdata;
          w_strobes = axi_wstrb;
        end
        // A write taken while the core domain is in reset starts nothing, and a reset drops one still on its way.
        if (aw_seen && w_seen && !write_noted) begin
          write_noted = 1'b1;
          if (aw_address == REG_CTRL && w_strobes[0] && w_data[0] && !core_quiet) begin
            ctrl_arriving = 1'b1;
            ctrl_arrival_cycle = cycle + 4;
          end
        end
        if (axi_bvalid && axi_bready) begin
          if (!aw_seen || !w_seen) begin
            fail("axi", "write response before address and data");
          end
          else begin
            logic [1:0] expected_response;
            expected_response = mapped(aw_address) ? RESP_OKAY : RESP_SLVERR;
            if (axi_bresp != expected_response) begin
              fail("axi", $sformatf("write to %03h answered %0d, expected %0d", aw_address, axi_bresp, expected_response));
            end
            if (mapped(aw_address)) begin
              apply_write(aw_address, w_data, w_strobes);
            end
          end
          aw_seen = 1'b0;
          w_seen = 1'b0;
          write_noted = 1'b0;
        end
        if (axi_arvalid && axi_arready) begin
          if (ar_seen) begin
            fail("axi", "second read address before the read data");
          end
          ar_seen = 1'b1;
          ar_address = axi_araddr;
          ar_cycle = cycle;
        end
        if (axi_rvalid && axi_rready) begin
          if (!ar_seen) begin
            fail("axi", "read data with no read address");
          end
          else begin
            check_read(ar_address, axi_rdata, axi_rresp);
          end
          ar_seen = 1'b0;
        end
      end
      axi_sample_2 = axi_sample_1;
      axi_sample_1 = axi_rst_n;
    end

    if (axi_started && !axi_quiet && cycle - irq_change_cycle > 8) begin
      if (axi_irq != |(err_status & irq_enable)) begin
        fail("axi", $sformatf("axi_irq is %b with ERR_STATUS %04b and IRQ_EN %04b", axi_irq, err_status, irq_enable));
        irq_change_cycle = cycle;
      end
    end

    status_history.push_back({xi_open, checkpoint_valid, rty_ckpt_req, rty_fatal, rty_busy});
    if (status_history.size() > 32) begin
      void'(status_history.pop_front());
    end

    previous_busy = rty_busy;
    previous_done = rty_done;
    previous_fatal = rty_fatal;
    previous_rty_req = rty_req;
    rst_sample_2 = rst_sample_1;
    rst_sample_1 = rst_n;
  end

endmodule
