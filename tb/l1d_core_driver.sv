// ------------------------------------------------------------------
// l1d_core_driver.sv   Core side driver with interface rule checks
// ------------------------------------------------------------------

module l1d_core_driver
  import l1d_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         core_req_valid,
  input  logic         core_req_ready,
  output logic [1:0]   core_req_op,
  output logic [12:4]  core_req_addr,
  output logic [15:0]  core_req_be,
  output logic [127:0] core_req_data,
  output logic [39:13] core_ra_addr,
  output logic         core_ra_kill,

  input  logic         core_rsp_valid,
  output logic         core_rsp_ready,

  output logic         core_upd_valid,
  input  logic         core_upd_ready,
  output logic [69:0]  core_upd_data,

  input  logic         core_rest_valid,
  output logic         core_rest_ready,

  output logic         rty_req,
  input  logic         rty_busy,
  input  logic         rty_ckpt_done
);

  typedef struct {
    bit          is_update;
    logic [1:0]  op;
    addr_t       addr;
    logic [15:0] be;
    qword_t      data;
    bit          kill;
    bit          continues;
    int          gap;
    logic [5:0]  register;
    logic [63:0] value;
    int          retry_after;
    longint      tag;
  } core_item_t;

  core_item_t items[$];
  longint     next_tag = 1;

  l1d_random  rng = new(1, 11);

  // ----------------------------------------------------------------
  // Settings the tests change
  // ----------------------------------------------------------------

  int rsp_stall_pct  = 0;
  int rest_stall_pct = 0;
  int bubble_pct     = 0;

  // In forward mode, after a rollback, the first request of an instruction goes out only after rty_ckpt_done of
  // the checkpoint that follows the instruction before it. The requests of one instruction go back to back.
  bit forward_mode = 0;

  // ----------------------------------------------------------------
  // Program queue
  // ----------------------------------------------------------------

  function automatic void push_item(core_item_t item);
    item.tag = next_tag;
    next_tag++;
    items.push_back(item);
  endfunction

  function automatic void push_request(logic [1:0] op, addr_t addr, logic [15:0] be, qword_t data, bit kill, int gap);
    core_item_t item;
    item = '{default: '0};
    item.op = op;
    item.addr = addr;
    item.be = be;
    item.data = data;
    item.kill = kill;
    item.gap = gap;
    push_item(item);
  endfunction

  function automatic void push_load(addr_t addr, int gap = 0, bit kill = 0);
    push_request(OP_LOAD, addr, 16'h0, rng.qword(), kill, gap);
  endfunction

  function automatic void push_store(addr_t addr, logic [15:0] be, qword_t data, int gap = 0, bit kill = 0);
    push_request(OP_STORE, addr, be, data, kill, gap);
  endfunction

  function automatic void push_checkpoint(int gap = 0);
    push_request(OP_CKPT, addr_t'(rng.next64()), 16'(rng.next64()), rng.qword(), 1'b0, gap);
  endfunction

  function automatic void push_reserved(addr_t addr, int gap = 0);
    push_request(OP_RESERVED, addr, 16'(rng.next64()), rng.qword(), 1'b0, gap);
  endfunction

  function automatic void push_update(int register, logic [63:0] value, int gap = 0);
    core_item_t item;
    item = '{default: '0};
    item.is_update = 1'b1;
    item.register = register[5:0];
    item.value = value;
    item.gap = gap;
    push_item(item);
  endfunction

  function automatic bit idle();
    return items.size() == 0 && !core_req_valid && !core_upd_valid;
  endfunction

  function automatic int pending();
    return items.size();
  endfunction

  // Dropping the program is applied at the next falling edge, never at a sampling edge.
  bit flush_request = '0;

  function automatic void flush();
    flush_request = 1'b1;
  endfunction

  int retry_request_cycles = '0;

  function automatic void request_retry(int cycles = 1);
    retry_request_cycles = cycles;
  endfunction

  // The last request pushed belongs to the same instruction as the request before it.
  function automatic void same_instruction();
    items[items.size() - 1].continues = 1'b1;
  endfunction

  // rty_req is sampled exactly this many edges after the last request pushed is accepted
  function automatic void retry_after_acceptance(int edges);
    items[items.size() - 1].retry_after = edges;
  endfunction

  int     retry_countdown = 0;
  bit     retry_due = 1'b0;
  longint marked_accept_cycle = -1;
  longint checkpoint_accept_cycle = -1;

  // ----------------------------------------------------------------
  // Records for the figures
  // ----------------------------------------------------------------

  longint store_accept_cycles[$];
  longint load_accept_cycles[$];
  int     accepted_loads = '0;
  int     accepted_stores = '0;
  int     accepted_checkpoints = '0;
  int     accepted_updates = '0;

  function automatic void clear_records();
    store_accept_cycles.delete();
    load_accept_cycles.delete();
  endfunction

  // ----------------------------------------------------------------
  // Sampling edge
  // ----------------------------------------------------------------

  bit          req_taken = '0;
  bit          upd_taken = '0;
  longint      req_tag = '0;
  longint      upd_tag = '0;
  bit          ra_due = '0;
  logic [26:0] ra_value = '0;
  bit          ra_kill_value = '0;
  logic [63:0] written_since_reset = '0;

  // request payload held while it waits
  logic [1:0]   held_op = '0;
  logic [12:4]  held_addr = '0;
  logic [15:0]  held_be = '0;
  logic [127:0] held_data = '0;
  bit           held_valid = '0;

  function automatic int find_tag(longint tag);
    foreach (items[i]) begin
      if (items[i].tag == tag) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit older_update_waiting(int index);
    for (int i = 0; i < index; i++) begin
      if (items[i].is_update) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit older_checkpoint_waiting(int index);
    for (int i = 0; i < index; i++) begin
      if (!items[i].is_update && items[i].op == OP_CKPT) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Checkpoints outstanding
  // ----------------------------------------------------------------

  // The core keeps one checkpoint outstanding: the next goes out only after rty_ckpt_done of the previous one.
  // Programs may queue two checkpoints back to back, and the second is held here. What the block does with a
  // second checkpoint in its pipeline is therefore never exercised.
  int checkpoints_outstanding = 0;
  bit busy_seen = 1'b0;

  // Set in forward mode from the first request of an instruction until the checkpoint after it
  bit instruction_open = 1'b0;

  always @(posedge clk) begin
    req_taken <= 1'b0;
    upd_taken <= 1'b0;

    // interface rule: no update from the presentation of a checkpoint until its rty_ckpt_done
    if (core_upd_valid && core_upd_ready && rst_n
        && ((core_req_valid && core_req_op == OP_CKPT) || checkpoints_outstanding > 0)) begin
      fail("core rule", "register update accepted between the presentation of a checkpoint and its rty_ckpt_done");
    end

    // interface rule: payload held while waiting
    if (held_valid) begin
      if (!core_req_valid || core_req_op != held_op || core_req_addr != held_addr || core_req_be != held_be || core_req_data != held_data) begin
        fail("core rule", "request changed or withdrawn before acceptance");
      end
    end
    held_valid = core_req_valid && !core_req_ready;
    held_op = core_req_op;
    held_addr = core_req_addr;
    held_be = core_req_be;
    held_data = core_req_data;

    if (!rst_n) begin
      written_since_reset = '0;
      checkpoints_outstanding = 0;
      instruction_open = 1'b0;
    end
    if (rty_ckpt_done && checkpoints_outstanding > 0) begin
      checkpoints_outstanding--;
    end
    // a retry discards the pending checkpoint
    if (rty_busy && !busy_seen) begin
      checkpoints_outstanding = 0;
      instruction_open = 1'b0;
    end
    busy_seen = rty_busy;

    if (core_req_valid && core_req_ready) begin
      int index;
      index = find_tag(req_tag);
      if (index < 0) begin
        fail("core driver", "accepted request not in the program");
      end
      else begin
        // forward mode rules, per instruction
        if (forward_mode && items[index].op != OP_CKPT) begin
          if (!items[index].continues && checkpoints_outstanding > 0) begin
            fail("core rule", "instruction accepted in forward mode while a checkpoint is outstanding");
          end
          if (!items[index].continues && instruction_open) begin
            fail("core rule", "instruction accepted in forward mode with no checkpoint after the instruction before it");
          end
          if (items[index].continues && !instruction_open) begin
            fail("core rule", "request of an instruction accepted in forward mode after a checkpoint inside the instruction");
          end
          instruction_open = 1'b1;
        end
        if (items[index].op == OP_CKPT) begin
          instruction_open = 1'b0;
        end

        // interface rules of the checkpoint
        if (items[index].op == OP_CKPT) begin
          if (older_update_waiting(index)) begin
            fail("core rule", "checkpoint accepted before an older register update");
          end
          if (written_since_reset != '1) begin
            fail("core rule", "checkpoint before all 64 registers were written after reset");
          end
          if (checkpoints_outstanding > 0) begin
            fail("core rule", "checkpoint accepted while the previous one is outstanding");
          end
          checkpoints_outstanding++;
          accepted_checkpoints++;
          checkpoint_accept_cycle = cycle;
        end
        if (items[index].retry_after > 0) begin
          retry_countdown = items[index].retry_after;
          marked_accept_cycle = cycle;
        end
        if (items[index].op == OP_LOAD) begin
          accepted_loads++;
          load_accept_cycles.push_back(cycle);
        end
        if (items[index].op == OP_STORE) begin
          accepted_stores++;
          store_accept_cycles.push_back(cycle);
        end
        ra_due = 1'b1;
        ra_value = items[index].addr[39:13];
        ra_kill_value = items[index].kill;
        items.delete(index);
      end
      req_taken <= 1'b1;
    end

    if (core_upd_valid && core_upd_ready) begin
      int index;
      index = find_tag(upd_tag);
      if (index < 0) begin
        fail("core driver", "accepted update not in the program");
      end
      else begin
        if (older_checkpoint_waiting(index)) begin
          fail("core rule", "register update accepted before an older checkpoint");
        end
        written_since_reset[items[index].register] = 1'b1;
        accepted_updates++;
        items.delete(index);
      end
      upd_taken <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Driving edge
  // ----------------------------------------------------------------

  int req_gap_left = '0;
  int upd_gap_left = '0;
  bit req_gap_loaded = '0;
  bit upd_gap_loaded = '0;

  initial begin
    core_req_valid = 1'b0;
    core_req_op = '0;
    core_req_addr = '0;
    core_req_be = '0;
    core_req_data = '0;
    core_ra_addr = '0;
    core_ra_kill = 1'b0;
    core_rsp_ready = 1'b1;
    core_upd_valid = 1'b0;
    core_upd_data = '0;
    core_rest_ready = 1'b1;
    rty_req = 1'b0;
  end

  always @(negedge clk) begin
    // real address in the cycle after acceptance, noise in every other cycle
    if (ra_due) begin
      core_ra_addr = ra_value;
      core_ra_kill = ra_kill_value;
      ra_due = 1'b0;
    end
    else begin
      core_ra_addr = 27'(rng.next64());
      core_ra_kill = rng.chance(40);
    end

    if (req_taken) begin
      core_req_valid = 1'b0;
      req_gap_loaded = 1'b0;
    end
    if (upd_taken) begin
      core_upd_valid = 1'b0;
      upd_gap_loaded = 1'b0;
    end

    if (flush_request) begin
      items.delete();
      core_req_valid = 1'b0;
      core_upd_valid = 1'b0;
      req_gap_loaded = 1'b0;
      upd_gap_loaded = 1'b0;
      req_gap_left = 0;
      upd_gap_left = 0;
      held_valid = 1'b0;
      flush_request = 1'b0;
    end

    // request lane
    if (!core_req_valid) begin
      int index;
      index = -1;
      foreach (items[i]) begin
        if (!items[i].is_update) begin
          index = i;
          break;
        end
      end
      if (index >= 0) begin
        if (!req_gap_loaded) begin
          req_gap_left = items[index].gap;
          req_gap_loaded = 1'b1;
        end
        if (req_gap_left > 0) begin
          req_gap_left--;
        end
        else if (items[index].op == OP_CKPT && (older_update_waiting(index) || checkpoints_outstanding > 0)) begin
          core_req_valid = 1'b0;
        end
        else if (forward_mode && checkpoints_outstanding > 0 && !items[index].continues) begin
          core_req_valid = 1'b0;
        end
        else if (bubble_pct > 0 && rng.chance(bubble_pct)) begin
          core_req_valid = 1'b0;
        end
        else begin
          core_req_valid = 1'b1;
          core_req_op = items[index].op;
          core_req_addr = items[index].addr[12:4];
          core_req_be = items[index].be;
          core_req_data = items[index].data;
          req_tag = items[index].tag;
        end
      end
    end
    if (!core_req_valid) begin
      core_req_op = 2'(rng.next64());
      core_req_addr = 9'(rng.next64());
      core_req_be = 16'(rng.next64());
      core_req_data = rng.qword();
    end

    // update lane
    if (!core_upd_valid) begin
      int index;
      index = -1;
      foreach (items[i]) begin
        if (items[i].is_update) begin
          index = i;
          break;
        end
      end
      if (index >= 0) begin
        if (!upd_gap_loaded) begin
          upd_gap_left = items[index].gap;
          upd_gap_loaded = 1'b1;
        end
        if (upd_gap_left > 0) begin
          upd_gap_left--;
        end
        else if (older_checkpoint_waiting(index) || checkpoints_outstanding > 0) begin
          core_upd_valid = 1'b0;
        end
        else begin
          core_upd_valid = 1'b1;
          core_upd_data = {items[index].register, items[index].value};
          upd_tag = items[index].tag;
        end
      end
    end
    if (!core_upd_valid) begin
      core_upd_data = 70'({rng.next64(), rng.next64()});
    end

    core_rsp_ready = !(rsp_stall_pct > 0 && rng.chance(rsp_stall_pct));
    core_rest_ready = !(rest_stall_pct > 0 && rng.chance(rest_stall_pct));

    retry_due = 1'b0;
    if (retry_countdown > 0) begin
      retry_countdown--;
      retry_due = retry_countdown == 0;
    end
    if (retry_request_cycles > 0) begin
      rty_req = 1'b1;
      retry_request_cycles--;
    end
    else if (retry_due) begin
      rty_req = 1'b1;
    end
    else begin
      rty_req = 1'b0;
    end
  end

endmodule
