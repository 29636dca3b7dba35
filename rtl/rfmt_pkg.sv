// Seram-RFMT shared constants

package rfmt_pkg;

  // column type codes
  localparam logic [2:0] TYPE_INT32   = 3'd0;
  localparam logic [2:0] TYPE_DECIMAL = 3'd1;
  localparam logic [2:0] TYPE_DATE    = 3'd2;
  localparam logic [2:0] TYPE_FP32    = 3'd3;
  localparam logic [2:0] TYPE_STRING  = 3'd4;

  // queue and FIFO depths
  localparam int FIELD_FIFO_DEPTH = 24;
  localparam int PIECE_FIFO_DEPTH = 16;
  localparam int SEQ_FIFO_DEPTH   = 32;
  localparam int STR_QUEUE_DEPTH  = 4;

  // lane code of the string lane in the sequence FIFO
  localparam logic [2:0] LANE_STRING = 3'd7;

  // numeric record symbols
  localparam logic [3:0] SYM_MINUS = 4'hA;
  localparam logic [3:0] SYM_POINT = 4'hB;
  localparam logic [3:0] SYM_EXP   = 4'hC;
  localparam logic [3:0] SYM_PLUS  = 4'hD;

  // numeric record special values
  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_INF  = 2'd1;
  localparam logic [1:0] SPECIAL_NAN  = 2'd2;

endpackage
