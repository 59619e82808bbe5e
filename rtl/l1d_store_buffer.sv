// ------------------------------------------------------------------
// l1d_store_buffer.sv   Store buffer with byte forwarding
// ------------------------------------------------------------------

module l1d_store_buffer #(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  // allocation by a store leaving CMP
  input  logic               alloc_valid,
  input  logic [26:0]        alloc_tag,
  input  logic [5:0]         alloc_set,
  input  logic [2:0]         alloc_qw,
  input  logic [1:0]         alloc_way,
  input  logic               alloc_ex,
  input  logic [15:0]        alloc_be,
  input  logic [127:0]       alloc_data,

  // address match in AC
  input  logic               ac_valid,
  input  logic [5:0]         ac_set,
  input  logic [2:0]         ac_qw,
  input  logic               cmp_store,
  input  logic [5:0]         cmp_set,
  input  logic [2:0]         cmp_qw,

  // tag match and line updates in CMP
  input  logic               cmp_valid,
  input  logic [26:0]        cmp_tag,
  input  logic               line_clear_ex,
  input  logic               line_set_ex,
  input  logic               line_set_way,
  input  logic [1:0]         line_way,
  output logic [3:0]         held_ways,

  // per-byte selection in CHK, data in COR
  input  logic               chk_valid,
  input  logic               cor_valid,
  output logic [127:0]       fwd_data,
  output logic [15:0]        fwd_mask,

  // head of the buffer for the store pipeline
  output logic               head_valid,
  output logic               head_ex,
  output logic [1:0]         head_way,
  output logic [26:0]        head_tag,
  output logic [5:0]         head_set,
  output logic [2:0]         head_qw,
  output logic [15:0]        head_be,
  output logic               head_low,
  output logic               head_high,
  output logic [127:0]       head_data,
  output logic [$clog2(DEPTH)-1:0] head_index,
  input  logic               issue,

  // landing of an issued store
  input  logic               land,
  input  logic [$clog2(DEPTH)-1:0] land_index,

  // occupancy
  output logic [$clog2(DEPTH+1)-1:0] occupied,
  output logic [$clog2(DEPTH+1)-1:0] unissued,
  output logic [$clog2(DEPTH+1)-1:0] unlanded
);

  localparam int IW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  // ----------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] ex_mark;
  logic [1:0]       way       [DEPTH];
  logic [26:0]      tag       [DEPTH];
  logic [5:0]       set_index [DEPTH];
  logic [2:0]       qw        [DEPTH];
  logic [15:0]      be        [DEPTH];
  logic [127:0]     data      [DEPTH];

  logic [IW-1:0]    tail;
  logic [IW-1:0]    head;
  logic             land_q;
  logic [CW-1:0]    occupied_q;
  logic [CW-1:0]    unissued_q;
  logic [CW-1:0]    unlanded_q;

  logic [DEPTH-1:0] alloc_onehot;
  logic [DEPTH-1:0] land_onehot;
  logic [DEPTH-1:0] head_onehot;
  logic [DEPTH-1:0] line_match;

  function automatic logic [IW-1:0] next_index(input logic [IW-1:0] index);
    if (index == IW'(DEPTH - 1)) begin
      next_index = '0;
    end
    else begin
      next_index = index + 1'b1;
    end
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      alloc_onehot[i] = alloc_valid & (tail == IW'(i));
      land_onehot[i]  = land & (land_index == IW'(i));
      head_onehot[i]  = (head == IW'(i));
    end
  end

  // control bits
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] ex_next;
  logic [1:0]       way_next [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = valid[i];
      ex_next[i]    = ex_mark[i];
      way_next[i]   = way[i];
      if (alloc_onehot[i]) begin
        valid_next[i] = 1'b1;
        ex_next[i]    = alloc_ex;
        way_next[i]   = alloc_way;
      end
      else begin
        if (land_onehot[i]) begin
          valid_next[i] = 1'b0;
        end
        if (line_match[i] && line_clear_ex) begin
          ex_next[i] = 1'b0;
        end
        if (line_match[i] && line_set_ex) begin
          ex_next[i] = 1'b1;
        end
        if (line_match[i] && line_set_way) begin
          way_next[i] = line_way;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid   <= '0;
      ex_mark <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        way[i] <= 2'd0;
      end
    end
    else begin
      valid   <= valid_next;
      ex_mark <= ex_next;
      for (int i = 0; i < DEPTH; i++) begin
        way[i] <= way_next[i];
      end
    end
  end

  // entry payload, written once per allocation
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [26:0]  tag_q;
    logic [5:0]   set_q;
    logic [2:0]   qw_q;
    logic [15:0]  be_q;
    logic [127:0] data_q;

    always_ff @(posedge entry_clk) begin
      tag_q  <= alloc_tag;
      set_q  <= alloc_set;
      qw_q   <= alloc_qw;
      be_q   <= alloc_be;
      data_q <= alloc_data;
    end

    assign tag[i]       = tag_q;
    assign set_index[i] = set_q;
    assign qw[i]        = qw_q;
    assign be[i]        = be_q;
    assign data[i]      = data_q;
  end

  // ----------------------------------------------------------------
  // Pointers and counts
  // ----------------------------------------------------------------

  // A landed entry stays occupied for one more cycle, because a load
  // that matched it in AC still reads its bytes in COR.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail       <= '0;
      head       <= '0;
      land_q     <= 1'b0;
      occupied_q <= '0;
      unissued_q <= '0;
      unlanded_q <= '0;
    end
    else begin
      land_q <= land;
      if (alloc_valid) begin
        tail <= next_index(tail);
      end
      if (issue) begin
        head <= next_index(head);
      end
      occupied_q <= occupied_q + CW'(alloc_valid) - CW'(land_q);
      unissued_q <= unissued_q + CW'(alloc_valid) - CW'(issue);
      unlanded_q <= unlanded_q + CW'(alloc_valid) - CW'(land);
    end
  end

  assign occupied = occupied_q;
  assign unissued = unissued_q;
  assign unlanded = unlanded_q;

  // ----------------------------------------------------------------
  // Head entry
  // ----------------------------------------------------------------

  // The fields that the issue decision and the macro addresses need are
  // selected a cycle early from the next state and held in registers.
  logic [IW-1:0]    head_next;
  logic [DEPTH-1:0] head_next_onehot;
  logic             head_ex_q;
  logic [1:0]       head_way_q;
  logic [5:0]       head_set_q;
  logic [2:0]       head_qw_q;
  logic             head_low_q;
  logic             head_high_q;
  logic             select_ex;
  logic [1:0]       select_way;
  logic [5:0]       select_set;
  logic [2:0]       select_qw;
  logic [15:0]      select_be;

  assign head_next = issue ? next_index(head) : head;

  always_comb begin
    select_ex  = 1'b0;
    select_way = 2'd0;
    select_set = 6'd0;
    select_qw  = 3'd0;
    select_be  = 16'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_next_onehot[i] = head_next == IW'(i);
      select_ex  = select_ex  | (head_next_onehot[i] & ex_next[i]);
      select_way = select_way | ({2{head_next_onehot[i]}} & way_next[i]);
      select_set = select_set | ({6{head_next_onehot[i]}} & (alloc_onehot[i] ? alloc_set : set_index[i]));
      select_qw  = select_qw  | ({3{head_next_onehot[i]}} & (alloc_onehot[i] ? alloc_qw : qw[i]));
      select_be  = select_be  | ({16{head_next_onehot[i]}} & (alloc_onehot[i] ? alloc_be : be[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_ex_q   <= 1'b0;
      head_way_q  <= 2'd0;
      head_set_q  <= 6'd0;
      head_qw_q   <= 3'd0;
      head_low_q  <= 1'b0;
      head_high_q <= 1'b0;
    end
    else begin
      head_ex_q   <= select_ex;
      head_way_q  <= select_way;
      head_set_q  <= select_set;
      head_qw_q   <= select_qw;
      head_low_q  <= |select_be[7:0];
      head_high_q <= |select_be[15:8];
    end
  end

  // payload for the store pipeline registers
  always_comb begin
    head_tag  = 27'd0;
    head_be   = 16'd0;
    head_data = 128'd0;
    for (int i = 0; i < DEPTH; i++) begin
      head_tag  = head_tag  | ({27{head_onehot[i]}} & tag[i]);
      head_be   = head_be   | ({16{head_onehot[i]}} & be[i]);
      head_data = head_data | ({128{head_onehot[i]}} & data[i]);
    end
  end

  assign head_valid = (unissued_q != '0);
  assign head_index = head;
  assign head_ex    = head_ex_q;
  assign head_way   = head_way_q;
  assign head_set   = head_set_q;
  assign head_qw    = head_qw_q;
  assign head_low   = head_low_q;
  assign head_high  = head_high_q;

  // ----------------------------------------------------------------
  // AC: address match
  // ----------------------------------------------------------------

  // The store in CMP is entered at the tail at the end of this cycle,
  // so its match is placed at the tail index and checked against the
  // valid bit in CMP.
  logic [DEPTH-1:0] addr_hit_next;
  logic [DEPTH-1:0] set_hit_next;
  logic [DEPTH-1:0] addr_hit_q;
  logic [DEPTH-1:0] set_hit_q;
  logic             cmp_same_set;
  logic             cmp_same_qw;

  assign cmp_same_set = cmp_store & (cmp_set == ac_set);
  assign cmp_same_qw  = cmp_qw == ac_qw;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      set_hit_next[i]  = valid[i] & (set_index[i] == ac_set);
      addr_hit_next[i] = set_hit_next[i] & (qw[i] == ac_qw);
      if (tail == IW'(i)) begin
        set_hit_next[i]  = set_hit_next[i] | cmp_same_set;
        addr_hit_next[i] = addr_hit_next[i] | (cmp_same_set & cmp_same_qw);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_hit_q <= '0;
      set_hit_q  <= '0;
    end
    else begin
      addr_hit_q <= ac_valid ? addr_hit_next : '0;
      set_hit_q  <= ac_valid ? set_hit_next : '0;
    end
  end

  // ----------------------------------------------------------------
  // CMP: tag match, held ways and line updates
  // ----------------------------------------------------------------

  logic [DEPTH-1:0] tag_equal;
  logic [DEPTH-1:0] fwd_match;
  logic [DEPTH-1:0] fwd_match_q;

  always_comb begin
    held_ways = 4'b0;
    for (int i = 0; i < DEPTH; i++) begin
      tag_equal[i]  = tag[i] == cmp_tag;
      fwd_match[i]  = addr_hit_q[i] & valid[i] & tag_equal[i];
      line_match[i] = cmp_valid & set_hit_q[i] & valid[i] & tag_equal[i];
      for (int w = 0; w < 4; w++) begin
        held_ways[w] = held_ways[w] | (set_hit_q[i] & valid[i] & (way[i] == 2'(w)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_match_q <= '0;
    end
    else begin
      fwd_match_q <= cmp_valid ? fwd_match : '0;
    end
  end

  // ----------------------------------------------------------------
  // CHK: youngest older store per byte
  // ----------------------------------------------------------------

  // Entries below the tail are younger than those at or above it, so
  // the lower group is searched first, each from its top.
  logic [DEPTH-1:0] below_tail;
  logic [DEPTH-1:0] candidate [16];
  logic [DEPTH-1:0] select    [16];
  logic [DEPTH-1:0] select_q  [16];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below_tail[i] = IW'(i) < tail;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [DEPTH-1:0] lower;
      logic [DEPTH-1:0] upper;
      logic [DEPTH-1:0] pick_lower;
      logic [DEPTH-1:0] pick_upper;
      logic             seen_lower;
      logic             seen_upper;
      for (int i = 0; i < DEPTH; i++) begin
        candidate[b][i] = fwd_match_q[i] & be[i][b];
      end
      lower      = candidate[b] & below_tail;
      upper      = candidate[b] & ~below_tail;
      seen_lower = 1'b0;
      seen_upper = 1'b0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        pick_lower[i] = lower[i] & ~seen_lower;
        pick_upper[i] = upper[i] & ~seen_upper;
        seen_lower    = seen_lower | lower[i];
        seen_upper    = seen_upper | upper[i];
      end
      select[b] = seen_lower ? pick_lower : pick_upper;
    end
  end

  logic select_clk;

  l1d_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (chk_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int b = 0; b < 16; b++) begin
      select_q[b] <= select[b];
    end
  end

  // ----------------------------------------------------------------
  // COR: forwarded bytes
  // ----------------------------------------------------------------

  always_comb begin
    fwd_data = 128'd0;
    fwd_mask = 16'd0;
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        fwd_data[b*8 +: 8] = fwd_data[b*8 +: 8] | ({8{select_q[b][i]}} & data[i][b*8 +: 8]);
      end
      fwd_mask[b] = cor_valid & (|select_q[b]);
    end
  end

endmodule
