// ------------------------------------------------------------------
// l1d_pkg.sv   Shared encodings and sizes of the cache core
// ------------------------------------------------------------------

package l1d_pkg;

  // ----------------------------------------------------------------
  // Core request operations
  // ----------------------------------------------------------------

  localparam logic [1:0] REQ_LOAD     = 2'd0;
  localparam logic [1:0] REQ_STORE    = 2'd1;
  localparam logic [1:0] REQ_CKPT     = 2'd2;
  localparam logic [1:0] REQ_RESERVED = 2'd3;

  // ----------------------------------------------------------------
  // Pipeline operations
  // ----------------------------------------------------------------

  localparam logic [3:0] OP_LOAD      = 4'd0;
  localparam logic [3:0] OP_STORE     = 4'd1;
  localparam logic [3:0] OP_CKPT      = 4'd2;
  localparam logic [3:0] OP_LOOKUP    = 4'd3;
  localparam logic [3:0] OP_XI_LOOK   = 4'd4;
  localparam logic [3:0] OP_XI_TAGWR  = 4'd5;
  localparam logic [3:0] OP_LINE_READ = 4'd6;
  localparam logic [3:0] OP_FILL_RD   = 4'd7;
  localparam logic [3:0] OP_FILL_WR   = 4'd8;

  // ----------------------------------------------------------------
  // L2 commands
  // ----------------------------------------------------------------

  localparam logic [2:0] TX_FETCH_RO = 3'd0;
  localparam logic [2:0] TX_FETCH_EX = 3'd1;
  localparam logic [2:0] TX_CASTOUT  = 3'd2;
  localparam logic [2:0] TX_XI_DATA  = 3'd3;
  localparam logic [2:0] TX_XI_CLEAN = 3'd4;
  localparam logic [2:0] TX_XI_MISS  = 3'd5;

  localparam logic [2:0] RX_FILL_RO = 3'd0;
  localparam logic [2:0] RX_FILL_EX = 3'd1;
  localparam logic [2:0] RX_XI_INV  = 3'd2;
  localparam logic [2:0] RX_XI_RO   = 3'd3;

  // ----------------------------------------------------------------
  // Undo log
  // ----------------------------------------------------------------

  localparam int LOG_STORE_SHARE = 192;
  localparam int LOG_REG_BASE    = 192;

  // ----------------------------------------------------------------
  // Store pipeline
  // ----------------------------------------------------------------

  localparam int LOAD_YIELD = 8;

  // ----------------------------------------------------------------
  // Error injection
  // ----------------------------------------------------------------

  localparam logic [2:0] INJECT_LOAD     = 3'd0;
  localparam logic [2:0] INJECT_STORE    = 3'd1;
  localparam logic [2:0] INJECT_CASTOUT  = 3'd2;
  localparam logic [2:0] INJECT_REPLAY   = 3'd3;
  localparam logic [2:0] INJECT_TAG      = 3'd4;

endpackage
