// ------------------------------------------------------------------
// l1d_tb_pkg.sv   Testbench constants, encodings and functions
// ------------------------------------------------------------------

package l1d_tb_pkg;

  // ----------------------------------------------------------------
  // Design constants
  // ----------------------------------------------------------------

  // Must follow the SB_DEPTH of the design under test, which the bench cannot read.
  localparam int SB_DEPTH       = 16;
  localparam int STORE_SHARE    = 192;
  localparam int REGISTERS      = 64;
  localparam int LINE_BEATS     = 8;
  localparam int HIT_LATENCY    = 5;
  localparam int RESTORE_LIMIT  = 600;
  localparam int UPDATE_SPACING = 3;

  // ----------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------

  localparam logic [1:0] OP_LOAD     = 2'd0;
  localparam logic [1:0] OP_STORE    = 2'd1;
  localparam logic [1:0] OP_CKPT     = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [2:0] TX_FETCH_RO = 3'd0;
  localparam logic [2:0] TX_FETCH_EX = 3'd1;
  localparam logic [2:0] TX_CASTOUT  = 3'd2;
  localparam logic [2:0] TX_XI_DATA  = 3'd3;
  localparam logic [2:0] TX_XI_CLEAN = 3'd4;
  localparam logic [2:0] TX_XI_MISS  = 3'd5;

  localparam logic [2:0] RX_FILL_RO  = 3'd0;
  localparam logic [2:0] RX_FILL_EX  = 3'd1;
  localparam logic [2:0] RX_XI_INV   = 3'd2;
  localparam logic [2:0] RX_XI_RO    = 3'd3;

  // ----------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CKPT_THRESH = 12'h00C;
  localparam logic [11:0] REG_HOLD_LIMIT  = 12'h010;
  localparam logic [11:0] REG_ERR_INJECT  = 12'h014;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h018;
  localparam logic [11:0] REG_IRQ_EN      = 12'h01C;
  localparam logic [11:0] REG_CE_COUNT    = 12'h020;
  localparam logic [11:0] REG_UE_COUNT    = 12'h024;

  localparam logic [31:0] ID_VALUE           = 32'h4C31_4431;
  localparam int          CKPT_THRESH_RESET  = 96;
  localparam int          HOLD_LIMIT_RESET   = 256;

  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  localparam int ERR_CE       = 0;
  localparam int ERR_UE       = 1;
  localparam int ERR_FATAL    = 2;
  localparam int ERR_ROLLBACK = 3;

  localparam int INJECT_LOAD     = 0;
  localparam int INJECT_STORE    = 1;
  localparam int INJECT_CASTOUT  = 2;
  localparam int INJECT_REPLAY   = 3;
  localparam int INJECT_TAG      = 4;

  // ----------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------

  typedef logic [32:0]  line_t;
  typedef logic [127:0] qword_t;
  typedef logic [39:0]  addr_t;

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------

  longint unsigned cycle = 0;
  int unsigned     error_count = 0;
  int unsigned     error_limit = 25;
  bit              stop_request = 1'b0;

  function automatic void fail(string where, string what);
    error_count++;
    $display("BENCH FAIL cycle %0d %s: %s", cycle, where, what);
    if (error_count >= error_limit) begin
      stop_request = 1'b1;
    end
  endfunction

  function automatic void note(string what);
    $display("cycle %0d %s", cycle, what);
  endfunction

  // ----------------------------------------------------------------
  // Data array access, served only by the array bench
  // ----------------------------------------------------------------

  // A request names a quadword by bank, row, set and check slot (quadword bits 2:1). With array_way below 0
  // the array bench finds the way that holds array_match, and it returns the way it flipped, or -1 for none.
  bit           array_present    = 1'b0;
  bit           array_request    = 1'b0;
  int           array_bank       = 0;
  int           array_row        = 0;
  int           array_set        = 0;
  int           array_slot       = 0;
  int           array_way        = -1;
  int           array_matches    = 0;
  logic [127:0] array_match      = '0;
  logic [127:0] array_data_flip  = '0;
  logic [15:0]  array_check_flip = '0;

  // One word of one macro model, read and flipped by the probe bound into
  // it. The target is the wrapper's instance name, such as u_data_w2_b1.
  string        probe_target     = "";
  int           probe_row        = 0;
  logic [255:0] probe_flip       = '0;
  logic [255:0] probe_value      = '0;
  int           probe_request    = 0;
  int           probe_served     = 0;

  function automatic bit path_ends_with(string path, string tail);
    if (path.len() < tail.len()) begin
      return 1'b0;
    end
    return path.substr(path.len() - tail.len(), path.len() - 1) == tail;
  endfunction

  // ----------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------

  function automatic addr_t make_addr(logic [26:0] tag, int set, int quadword);
    make_addr = {tag, set[5:0], quadword[2:0], 4'h0};
  endfunction

  function automatic line_t line_of(addr_t addr);
    line_of = addr[39:7];
  endfunction

  function automatic int set_of_line(line_t line);
    set_of_line = int'(line[5:0]);
  endfunction

  function automatic string hex_line(line_t line);
    hex_line = $sformatf("%09h", {line, 7'h0});
  endfunction

  // ----------------------------------------------------------------
  // Memory content before any write
  // ----------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value ^ 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix64 = x ^ (x >> 31);
  endfunction

  function automatic qword_t initial_qword(line_t line, int quadword);
    logic [63:0] key;
    key = {28'h0, line, quadword[2:0]};
    initial_qword = {mix64(key ^ 64'h5151_0000_0000_0001), mix64(key)};
  endfunction

  // Byte-enable merge, byte i on bits 8i+7:8i
  function automatic qword_t merge_bytes(qword_t old_value, qword_t new_value, logic [15:0] be);
    qword_t result;
    result = old_value;
    for (int i = 0; i < 16; i++) begin
      if (be[i]) begin
        result[8*i +: 8] = new_value[8*i +: 8];
      end
    end
    merge_bytes = result;
  endfunction

  // Log entries of one store, one per doubleword touched
  function automatic int log_entries(logic [15:0] be);
    log_entries = int'(|be[7:0]) + int'(|be[15:8]);
  endfunction

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------

  // Own generator, so that runs repeat exactly whatever seeds the simulator uses.
  class l1d_random;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = mix64({seed, stream}) | 64'h1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(below(span));
    endfunction

    function bit chance(int percent);
      int unsigned limit;
      limit = percent;
      return below(100) < limit;
    endfunction

    function qword_t qword();
      return {next64(), next64()};
    endfunction
  endclass

endpackage
