// ------------------------------------------------------------------
// l1d_directory.sv   Tag compare, line state bits and victim choice
// ------------------------------------------------------------------

module l1d_directory
  import l1d_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // operation in AC
  input  logic           ac_valid,
  input  logic [3:0]     ac_op,
  input  logic [5:0]     ac_set,
  input  logic [1:0]     ac_way,
  input  logic [26:0]    ac_tag,
  input  logic           ac_ex,

  // operation in CMP
  input  logic           cmp_valid,
  input  logic [3:0]     cmp_op,
  input  logic [5:0]     cmp_set,
  input  logic [26:0]    cmp_tag,
  input  logic [1:0]     cmp_way,
  input  logic           cmp_ex,
  input  logic           cmp_kill,
  input  logic [3:0]     held_ways,

  // lookup results in CMP
  output logic           hit,
  output logic [1:0]     hit_way,
  output logic [3:0]     hit_select,
  output logic           hit_ex,
  output logic           hit_changed,
  output logic           hit_pinned,
  output logic           victim_valid,
  output logic [1:0]     victim_way,
  output logic           victim_changed,
  output logic [26:0]    victim_tag,
  output logic           parity_error,

  // state changes
  input  logic           inval_valid,
  input  logic [5:0]     inval_set,
  input  logic [1:0]     inval_way,
  input  logic           changed_valid,
  input  logic [5:0]     changed_set,
  input  logic [1:0]     changed_way,
  input  logic           pin_valid,
  input  logic [5:0]     pin_set,
  input  logic [1:0]     pin_way,
  input  logic           pin_clear,

  // uncorrectable load error and its repair by a retry
  input  logic           load_ue,
  input  logic           retry_drained,

  // tag parity injection
  input  logic           inject_tag,
  output logic           inject_tag_taken,

  // tag macro
  output logic           tag_ce,
  output logic           tag_we,
  output logic [5:0]     tag_addr,
  output logic [255:0]   tag_wdata,
  input  logic [255:0]   tag_rdata
);

  // ----------------------------------------------------------------
  // State bits
  // ----------------------------------------------------------------

  logic [3:0] valid   [64];
  logic [3:0] changed [64];
  logic [3:0] pinned  [64];

  logic [3:0] set_valid;
  logic [3:0] set_changed;
  logic [3:0] set_pinned;

  // ----------------------------------------------------------------
  // CMP: compare
  // ----------------------------------------------------------------

  logic        compares;
  logic [63:0] way_word [4];
  logic [3:0]  tag_match;
  logic [3:0]  parity_bad;
  logic [3:0]  way_hit;
  logic [3:0]  way_ex;

  assign compares = cmp_valid & ((cmp_op == OP_LOAD) | (cmp_op == OP_STORE) | (cmp_op == OP_LOOKUP) | (cmp_op == OP_XI_LOOK));

  assign inject_tag_taken = compares & inject_tag;

  // The injected flip of way 0's parity bit enters at the end of its
  // parity tree, so the late select costs one gate.
  logic [3:0] inject_flip;

  assign inject_flip = {3'd0, inject_tag};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_word[w]   = tag_rdata[w*64 +: 64];
      tag_match[w]  = set_valid[w] & (way_word[w][26:0] == cmp_tag);
      parity_bad[w] = set_valid[w] & ((^way_word[w][28:0]) ^ inject_flip[w]);
      way_hit[w]    = tag_match[w] & ~parity_bad[w];
      way_ex[w]     = way_word[w][27];
    end
  end

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // the same choice one-hot, for the way select of the data
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_select[w] = way_hit[w];
      for (int v = 0; v < w; v++) begin
        hit_select[w] = hit_select[w] & ~way_hit[v];
      end
    end
  end

  assign hit          = |way_hit;
  assign hit_ex       = way_ex[hit_way];
  assign hit_changed  = set_changed[hit_way];
  assign hit_pinned   = set_pinned[hit_way];
  assign parity_error = compares & (|parity_bad);

  // ----------------------------------------------------------------
  // LRU touch
  // ----------------------------------------------------------------

  logic       touch_valid;
  logic [5:0] touch_set;
  logic [1:0] touch_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_valid <= 1'b0;
      touch_set   <= 6'd0;
      touch_way   <= 2'd0;
    end
    else begin
      touch_valid <= (cmp_valid & ((cmp_op == OP_LOAD) | (cmp_op == OP_STORE)) & ~cmp_kill & hit)
                   | (cmp_valid & (cmp_op == OP_FILL_WR));
      touch_set   <= cmp_set;
      touch_way   <= (cmp_op == OP_FILL_WR) ? cmp_way : hit_way;
    end
  end

  // ----------------------------------------------------------------
  // CMP: victim
  // ----------------------------------------------------------------

  // An empty way that holds no buffered store is taken first, then the
  // least recently used way that is neither pinned nor holding a store.
  logic [3:0] recent_over [4];
  logic [3:0] free_way;
  logic [3:0] eligible;
  logic [3:0] oldest;

  l1d_lru u_lru (
    .clk         (clk),
    .rst_n       (rst_n),
    .touch_valid (touch_valid),
    .touch_set   (touch_set),
    .touch_way   (touch_way),
    .query_valid (ac_valid),
    .query_set   (ac_set),
    .recent_over (recent_over)
  );

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      free_way[w] = ~set_valid[w] & ~held_ways[w];
      eligible[w] = set_valid[w] & ~set_pinned[w] & ~held_ways[w];
    end
    for (int w = 0; w < 4; w++) begin
      oldest[w] = eligible[w];
      for (int v = 0; v < 4; v++) begin
        if (v != w && eligible[v] && !recent_over[w][v]) begin
          oldest[w] = 1'b0;
        end
      end
    end
    victim_way = 2'd0;
    if (|free_way) begin
      for (int w = 3; w >= 0; w--) begin
        if (free_way[w]) begin
          victim_way = 2'(w);
        end
      end
    end
    else begin
      for (int w = 3; w >= 0; w--) begin
        if (oldest[w]) begin
          victim_way = 2'(w);
        end
      end
    end
  end

  assign victim_valid   = (|free_way) | (|eligible);
  assign victim_changed = set_valid[victim_way] & set_changed[victim_way];
  assign victim_tag     = way_word[victim_way][26:0];

  // ----------------------------------------------------------------
  // State updates
  // ----------------------------------------------------------------

  // An XI changes the way that hits, unless it is pinned. The way is
  // taken one-hot, so the state enables skip the encode of hit_way.
  logic [3:0] xi_way;
  logic       xi_change;
  logic       install;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      xi_way[w] = cmp_valid & (cmp_op == OP_XI_LOOK) & hit_select[w] & ~set_pinned[w];
    end
  end

  assign xi_change = |xi_way;
  assign install   = cmp_valid & (cmp_op == OP_FILL_WR);

  // ----------------------------------------------------------------
  // Line with an uncorrectable load error
  // ----------------------------------------------------------------

  // The line of each load travels beside CHK and COR. A line that was
  // valid and unchanged at the compare, and that no store has changed
  // since, is recorded when its load returns an uncorrectable error. The
  // next retry drops it once the store pipeline has drained, so that the
  // repeated load misses and fetches a good copy. A fill of the way or a
  // store to the line cancels the record.
  logic       cmp_clean;
  logic [5:0] chk_line_set;
  logic [1:0] chk_line_way;
  logic       chk_line_clean;
  logic [5:0] cor_line_set;
  logic [1:0] cor_line_way;
  logic       cor_line_clean;
  logic       ue_valid;
  logic [5:0] ue_set;
  logic [1:0] ue_way;
  logic       ue_record;
  logic       ue_cancel;
  logic       ue_drop;

  assign cmp_clean = cmp_valid & (cmp_op == OP_LOAD) & hit & ~hit_changed
                   & ~(changed_valid & (changed_set == cmp_set) & (changed_way == hit_way));

  always_ff @(posedge clk) begin
    chk_line_set <= cmp_set;
    chk_line_way <= hit_way;
    cor_line_set <= chk_line_set;
    cor_line_way <= chk_line_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_line_clean <= 1'b0;
      cor_line_clean <= 1'b0;
    end
    else begin
      chk_line_clean <= cmp_clean;
      cor_line_clean <= chk_line_clean
                      & ~(changed_valid & (changed_set == chk_line_set) & (changed_way == chk_line_way));
    end
  end

  assign ue_record = load_ue & cor_line_clean
                   & ~(changed_valid & (changed_set == cor_line_set) & (changed_way == cor_line_way));
  assign ue_cancel = (changed_valid & (changed_set == ue_set) & (changed_way == ue_way))
                   | (install & (cmp_set == ue_set) & (cmp_way == ue_way));
  assign ue_drop   = retry_drained & ue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ue_valid <= 1'b0;
    end
    else if (ue_record) begin
      ue_valid <= 1'b1;
    end
    else if (ue_cancel || retry_drained) begin
      ue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ue_record) begin
      ue_set <= cor_line_set;
      ue_way <= cor_line_way;
    end
  end

  // The drop shares the invalidation port of the L2 interface, which is
  // idle whenever the retry has drained.
  logic       drop_valid;
  logic [5:0] drop_set;
  logic [1:0] drop_way;

  assign drop_valid = inval_valid | ue_drop;
  assign drop_set   = ue_drop ? ue_set : inval_set;
  assign drop_way   = ue_drop ? ue_way : inval_way;

  // AC: state row of the set
  // The row is read in AC with the updates of the same edge applied, and
  // the set is decoded there too, so that nothing in CMP selects by
  // cmp_set. The order of the updates follows the state registers below.
  logic [63:0] cmp_set_hot;
  logic [63:0] ac_set_hot;
  logic [3:0]  row_valid;
  logic [3:0]  row_changed;
  logic [3:0]  row_pinned;
  logic        same_set;

  assign same_set = cmp_set == ac_set;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      ac_set_hot[s] = ac_set == 6'(s);
    end
  end

  always_comb begin
    row_valid   = valid[ac_set];
    row_changed = changed[ac_set];
    row_pinned  = pinned[ac_set];
    for (int w = 0; w < 4; w++) begin
      if (changed_valid && changed_set == ac_set && changed_way == 2'(w)) begin
        row_changed[w] = 1'b1;
      end
      if (pin_valid && pin_set == ac_set && pin_way == 2'(w)) begin
        row_pinned[w] = 1'b1;
      end
      else if (pin_clear) begin
        row_pinned[w] = 1'b0;
      end
      if (install && same_set && cmp_way == 2'(w)) begin
        row_valid[w]   = 1'b1;
        row_changed[w] = 1'b0;
      end
      if (xi_way[w] && same_set) begin
        row_changed[w] = 1'b0;
        if (!cmp_ex) begin
          row_valid[w] = 1'b0;
        end
      end
      if (drop_valid && drop_set == ac_set && drop_way == 2'(w)) begin
        row_valid[w]   = 1'b0;
        row_changed[w] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_set_hot <= 64'd0;
      set_valid   <= 4'd0;
      set_changed <= 4'd0;
      set_pinned  <= 4'd0;
    end
    else if (ac_valid) begin
      cmp_set_hot <= ac_set_hot;
      set_valid   <= row_valid;
      set_changed <= row_changed;
      set_pinned  <= row_pinned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        valid[s]   <= 4'd0;
        changed[s] <= 4'd0;
        pinned[s]  <= 4'd0;
      end
    end
    else begin
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (changed_valid && changed_set == 6'(s) && changed_way == 2'(w)) begin
            changed[s][w] <= 1'b1;
          end
          if (pin_valid && pin_set == 6'(s) && pin_way == 2'(w)) begin
            pinned[s][w] <= 1'b1;
          end
          else if (pin_clear) begin
            pinned[s][w] <= 1'b0;
          end
          if (install && cmp_set_hot[s] && cmp_way == 2'(w)) begin
            valid[s][w]   <= 1'b1;
            changed[s][w] <= 1'b0;
          end
          if (xi_way[w] && cmp_set_hot[s]) begin
            changed[s][w] <= 1'b0;
            if (!cmp_ex) begin
              valid[s][w] <= 1'b0;
            end
          end
          if (drop_valid && drop_set == 6'(s) && drop_way == 2'(w)) begin
            valid[s][w]   <= 1'b0;
            changed[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Tag macro
  // ----------------------------------------------------------------

  // XI_TAGWR and FILL_WR follow their read in the next AC slot, so the
  // row read by that operation is in CMP when they write.
  logic        ac_reads_tag;
  logic        xi_write;
  logic        fill_write;
  logic [63:0] fill_word;

  assign ac_reads_tag = ac_valid & ((ac_op == OP_LOAD) | (ac_op == OP_STORE) | (ac_op == OP_LOOKUP)
                                  | (ac_op == OP_XI_LOOK) | (ac_op == OP_FILL_RD));
  assign xi_write     = ac_valid & (ac_op == OP_XI_TAGWR) & cmp_valid & (cmp_op == OP_XI_LOOK)
                      & cmp_ex & hit & ~hit_pinned;
  assign fill_write   = ac_valid & (ac_op == OP_FILL_WR);
  assign fill_word    = {35'd0, ^{ac_ex, ac_tag}, ac_ex, ac_tag};

  assign tag_ce   = ac_reads_tag | xi_write | fill_write;
  assign tag_we   = xi_write | fill_write;
  assign tag_addr = ac_set;

  always_comb begin
    tag_wdata = tag_rdata;
    for (int w = 0; w < 4; w++) begin
      if (fill_write && ac_way == 2'(w)) begin
        tag_wdata[w*64 +: 64] = fill_word;
      end
      if (!fill_write && hit_select[w]) begin
        tag_wdata[w*64 + 27] = 1'b0;
        tag_wdata[w*64 + 28] = ^tag_rdata[w*64 +: 27];
      end
    end
  end

  // The L2 interface invalidates only in a miss job, and the retry drains
  // only with the jobs idle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(inval_valid && ue_drop));
    end
  end

endmodule
