// ------------------------------------------------------------------
// l1d_l2_model.sv   L2 model: fills, cross-interrogates, memory image
// ------------------------------------------------------------------

module l1d_l2_model
  import l1d_tb_pkg::*;
(
  input  logic         clk,

  input  logic         l2_tx_valid,
  output logic         l2_tx_ready,
  input  logic [2:0]   l2_tx_cmd,
  input  logic [39:7]  l2_tx_addr,
  input  logic [127:0] l2_tx_data,
  input  logic         l2_tx_reset,

  output logic         l2_rx_valid,
  input  logic         l2_rx_ready,
  output logic [2:0]   l2_rx_cmd,
  output logic [39:7]  l2_rx_addr,
  output logic [127:0] l2_rx_data
);

  typedef logic [1023:0] line_bits_t;

  typedef struct {
    line_t       line;
    logic [2:0]  cmd;
    longint      due;
  } rx_item_t;

  typedef struct {
    longint      first_cycle;
    longint      last_cycle;
    logic [2:0]  cmd;
    line_t       line;
  } tx_record_t;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_RO   = 1;
  localparam int HOLD_EX   = 2;

  l1d_random  rng = new(1, 21);

  // ----------------------------------------------------------------
  // Settings the tests change
  // ----------------------------------------------------------------

  int tx_ready_pct      = 100;
  int fill_delay_min    = 2;
  int fill_delay_max    = 6;
  int fill_ex_pct       = 30;
  bit hold_fills        = 0;
  bit hold_line_valid   = 0;
  line_t hold_line      = '0;
  int random_xi_permil  = 0;
  int xi_timeout        = 4000;
  line_t xi_pool[$];

  // A competing core: XI_INV of this line directly behind the last beat of every fill of it
  bit    compete_valid    = 0;
  line_t compete_line     = '0;
  int    compete_fills    = 0;

  // ----------------------------------------------------------------
  // Memory image and the lines given to the cache
  // ----------------------------------------------------------------

  line_bits_t image[line_t] = '{default: '0};
  int         holds[line_t] = '{default: '0};

  function automatic line_bits_t line_data(line_t line);
    line_bits_t bits;
    if (image.exists(line)) begin
      return image[line];
    end
    for (int i = 0; i < LINE_BEATS; i++) begin
      bits[128*i +: 128] = initial_qword(line, i);
    end
    return bits;
  endfunction

  function automatic qword_t image_qword(line_t line, int quadword);
    line_bits_t bits;
    bits = line_data(line);
    return bits[128*quadword +: 128];
  endfunction

  function automatic int holding(line_t line);
    if (!holds.exists(line)) begin
      return HOLD_NONE;
    end
    return holds[line];
  endfunction

  // ----------------------------------------------------------------
  // Requests from the tests
  // ----------------------------------------------------------------

  rx_item_t   fills[$];
  rx_item_t   xis[$];
  tx_record_t tx_log[$];

  bit         xi_open = '0;
  line_t      xi_line = '0;
  logic [2:0] xi_cmd = '0;
  longint     xi_open_cycle = '0;
  int         xi_sent = '0;

  bit         cross_armed = '0;
  logic [2:0] cross_tx_cmd = '0;
  logic [2:0] cross_xi_cmd = '0;
  int         cross_delay = '0;

  bit         fetch_outstanding = '0;
  line_t      fetch_line = '0;

  bit         rx_active = '0;
  logic [2:0] rx_cmd_q = '0;
  line_t      rx_line_q = '0;
  int         rx_beat = '0;
  line_bits_t rx_bits = '0;
  longint     rx_wait_cycles = '0;

  function automatic void send_xi(line_t line, logic [2:0] cmd, int delay = 0);
    rx_item_t item;
    item.line = line;
    item.cmd = cmd;
    item.due = cycle + delay;
    xis.push_back(item);
  endfunction

  function automatic void arm_cross(logic [2:0] tx_cmd, logic [2:0] xi_cmd_value, int delay = 0);
    cross_armed = 1'b1;
    cross_tx_cmd = tx_cmd;
    cross_xi_cmd = xi_cmd_value;
    cross_delay = delay;
  endfunction

  function automatic bit xi_busy();
    return xi_open || xis.size() > 0 || (rx_active && rx_cmd_q >= RX_XI_INV);
  endfunction


  function automatic int count_tx(logic [2:0] cmd, line_t line, longint since);
    int count;
    count = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].cmd == cmd && tx_log[i].line == line && tx_log[i].first_cycle >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_tx_any(logic [2:0] cmd, longint since);
    int count;
    count = 0;
    foreach (tx_log[i]) begin
      if (tx_log[i].cmd == cmd && tx_log[i].first_cycle >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  // ----------------------------------------------------------------
  // Transmit channel from the cache
  // ----------------------------------------------------------------

  bit          tx_in_message = '0;
  logic [2:0]  tx_cmd_q = '0;
  line_t       tx_line_q = '0;
  int          tx_beats = '0;
  line_bits_t  tx_bits = '0;
  longint      tx_first_cycle = '0;
  bit          rx_taken = '0;

  function automatic bit idle();
    return !fetch_outstanding && fills.size() == 0 && !rx_active && !xi_busy() && !tx_in_message;
  endfunction

  function automatic bit multi_beat(logic [2:0] cmd);
    return cmd == TX_CASTOUT || cmd == TX_XI_DATA;
  endfunction

  function automatic void schedule_fill(line_t line, logic [2:0] fetch);
    rx_item_t item;
    item.line = line;
    item.cmd = (fetch == TX_FETCH_EX || rng.chance(fill_ex_pct)) ? RX_FILL_EX : RX_FILL_RO;
    item.due = cycle + rng.range(fill_delay_min, fill_delay_max);
    fills.push_back(item);
  endfunction

  function automatic void complete_tx(logic [2:0] cmd, line_t line, line_bits_t bits);
    tx_record_t record;
    record.first_cycle = tx_first_cycle;
    record.last_cycle = cycle;
    record.cmd = cmd;
    record.line = line;
    tx_log.push_back(record);

    case (cmd)
      TX_FETCH_RO, TX_FETCH_EX: begin
        if (fetch_outstanding) begin
          fail("l2 model", $sformatf("FETCH of %s while the miss of %s is outstanding", hex_line(line), hex_line(fetch_line)));
        end
        fetch_outstanding = 1'b1;
        fetch_line = line;
        // the cache gives up a read-only copy when it sends FETCH_EX
        holds[line] = HOLD_NONE;
        schedule_fill(line, cmd);
      end
      TX_CASTOUT: begin
        if (holding(line) != HOLD_EX) begin
          fail("l2 model", $sformatf("CASTOUT of %s, which the cache never held exclusive", hex_line(line)));
        end
        image[line] = bits;
        holds[line] = HOLD_NONE;
      end
      TX_XI_DATA, TX_XI_CLEAN, TX_XI_MISS: begin
        if (!xi_open || xi_line != line) begin
          fail("l2 model", $sformatf("XI answer %0d for %s without an open XI of that line", cmd, hex_line(line)));
        end
        else begin
          if (cmd == TX_XI_DATA && holding(line) != HOLD_EX) begin
            fail("l2 model", $sformatf("XI_DATA for %s, which the cache never held exclusive", hex_line(line)));
          end
          if (cmd == TX_XI_DATA) begin
            image[line] = bits;
          end
          if (cmd == TX_XI_MISS || xi_cmd == RX_XI_INV) begin
            holds[line] = HOLD_NONE;
          end
          else begin
            holds[line] = HOLD_RO;
          end
          xi_open = 1'b0;
        end
      end
      default: begin
        fail("l2 model", $sformatf("unknown transmit command %0d", cmd));
      end
    endcase
  endfunction

  bit started = 1'b0;

  always @(posedge clk) begin
    rx_taken <= l2_rx_valid && l2_rx_ready;

    // the channel is read only after the cache has been in reset once
    if (l2_tx_reset === 1'b1) begin
      started = 1'b1;
    end

    if (l2_rx_valid && l2_rx_ready && rx_active && started) begin
      rx_wait_cycles = 0;
      if (rx_cmd_q == RX_XI_INV || rx_cmd_q == RX_XI_RO) begin
        xi_open = 1'b1;
        xi_line = rx_line_q;
        xi_cmd = rx_cmd_q;
        xi_open_cycle = cycle;
        xi_sent++;
      end
      else begin
        rx_beat++;
        if (rx_beat == LINE_BEATS) begin
          holds[rx_line_q] = rx_cmd_q == RX_FILL_EX ? HOLD_EX : HOLD_RO;
          fetch_outstanding = 1'b0;
          if (compete_valid && rx_line_q == compete_line) begin
            rx_item_t item;
            item.line = rx_line_q;
            item.cmd = RX_XI_INV;
            item.due = cycle;
            xis.push_front(item);
            compete_fills++;
          end
        end
      end
    end

    if (l2_tx_reset || !started) begin
      // partial message dropped, open XI taken as XI_MISS, fill cancelled
      tx_in_message = 1'b0;
      fetch_outstanding = 1'b0;
      if (xi_open) begin
        xi_open = 1'b0;
      end
      fills.delete();
      holds.delete();
    end
    else if (l2_tx_valid && l2_tx_ready) begin
      if (!tx_in_message) begin
        tx_first_cycle = cycle;
        if (cross_armed && l2_tx_cmd == cross_tx_cmd) begin
          rx_item_t item;
          item.line = l2_tx_addr;
          item.cmd = cross_xi_cmd;
          item.due = cycle + cross_delay;
          xis.push_front(item);
          cross_armed = 1'b0;
        end
        if (multi_beat(l2_tx_cmd)) begin
          tx_in_message = 1'b1;
          tx_cmd_q = l2_tx_cmd;
          tx_line_q = l2_tx_addr;
          tx_beats = 1;
          tx_bits[127:0] = l2_tx_data;
        end
        else begin
          complete_tx(l2_tx_cmd, l2_tx_addr, '0);
        end
      end
      else begin
        if (l2_tx_cmd != tx_cmd_q || l2_tx_addr != tx_line_q) begin
          fail("l2 model", $sformatf("beat %0d of a message changed command or address (%0d %s, was %0d %s)",
                                     tx_beats, l2_tx_cmd, hex_line(l2_tx_addr), tx_cmd_q, hex_line(tx_line_q)));
        end
        tx_bits[128*tx_beats +: 128] = l2_tx_data;
        tx_beats++;
        if (tx_beats == LINE_BEATS) begin
          tx_in_message = 1'b0;
          complete_tx(tx_cmd_q, tx_line_q, tx_bits);
        end
      end
    end

    if (xi_open && cycle - xi_open_cycle > longint'(xi_timeout)) begin
      fail("l2 model", $sformatf("XI to %s not answered after %0d cycles", hex_line(xi_line), xi_timeout));
      xi_open_cycle = cycle;
    end
  end

  // ----------------------------------------------------------------
  // Receive channel to the cache
  // ----------------------------------------------------------------


  initial begin
    l2_tx_ready = 1'b0;
    l2_rx_valid = 1'b0;
    l2_rx_cmd = '0;
    l2_rx_addr = '0;
    l2_rx_data = '0;
  end

  function automatic bit pick_random_xi(output rx_item_t item);
    line_t candidates[$];
    foreach (holds[line]) begin
      if (holds[line] != HOLD_NONE) begin
        candidates.push_back(line);
      end
    end
    if (xi_pool.size() > 0 && (candidates.size() == 0 || rng.chance(30))) begin
      item.line = xi_pool[rng.below(xi_pool.size())];
    end
    else if (candidates.size() > 0) begin
      item.line = candidates[rng.below(candidates.size())];
    end
    else begin
      return 1'b0;
    end
    item.cmd = rng.chance(50) ? RX_XI_INV : RX_XI_RO;
    item.due = cycle;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    l2_tx_ready = rng.below(100) < tx_ready_pct;

    if (l2_tx_reset) begin
      rx_active = 1'b0;
    end
    else if (rx_active && rx_taken) begin
      if (rx_beat == LINE_BEATS || rx_cmd_q == RX_XI_INV || rx_cmd_q == RX_XI_RO) begin
        rx_active = 1'b0;
      end
    end
    else if (rx_active) begin
      rx_wait_cycles++;
      if (rx_wait_cycles == 3000) begin
        fail("l2 model", $sformatf("receive beat for %s not taken in 3000 cycles", hex_line(rx_line_q)));
      end
    end

    // next message: fills first, an XI only when none is open, and no fill of a line whose XI is open
    if (!rx_active && !l2_tx_reset) begin
      rx_item_t item;
      bit chosen;
      int fill_index;
      chosen = 1'b0;
      fill_index = -1;
      // a held line stands aside, as for an XI of that line open at another cache
      foreach (fills[i]) begin
        if (!(hold_line_valid && fills[i].line == hold_line)) begin
          fill_index = i;
          break;
        end
      end
      if (!hold_fills && fill_index >= 0 && fills[fill_index].due <= longint'(cycle) && !(xi_open && xi_line == fills[fill_index].line)) begin
        item = fills[fill_index];
        fills.delete(fill_index);
        chosen = 1'b1;
      end
      else if (!xi_open && xis.size() > 0 && xis[0].due <= longint'(cycle)) begin
        item = xis.pop_front();
        chosen = 1'b1;
      end
      else if (!xi_open && random_xi_permil > 0 && rng.below(1000) < random_xi_permil) begin
        chosen = pick_random_xi(item);
      end
      if (chosen) begin
        rx_active = 1'b1;
        rx_cmd_q = item.cmd;
        rx_line_q = item.line;
        rx_beat = 0;
        rx_bits = line_data(item.line);
        rx_wait_cycles = 0;
      end
    end

    l2_rx_valid = rx_active;
    if (rx_active) begin
      l2_rx_cmd = rx_cmd_q;
      l2_rx_addr = rx_line_q;
      l2_rx_data = rx_cmd_q >= RX_XI_INV ? rng.qword() : rx_bits[128*rx_beat +: 128];
    end
    else begin
      l2_rx_cmd = 3'(rng.next64());
      l2_rx_addr = 33'(rng.next64());
      l2_rx_data = rng.qword();
    end
  end

endmodule
