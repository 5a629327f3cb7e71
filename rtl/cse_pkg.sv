// ----------------------------------------------------------------------
// cse_pkg.sv    Sizes, packet codes and register map
// ----------------------------------------------------------------------

package cse_pkg;

  // Array size. A product passes its row count as CSE_ROWS (4, 8 or 16);
  // without it the array has eight rows.
`ifdef CSE_ROWS
  localparam int ROWS       = `CSE_ROWS;
`else
  localparam int ROWS       = 8;
`endif
  localparam int COLS       = 4;
  localparam int BINS       = 32;
  localparam int GROUPS     = BINS / ROWS;
  localparam int TAPS       = 64;
  localparam int MAX_LAGS   = 128;
  localparam int ROOTS      = 3;
  localparam int CAPTURE    = 512;
  localparam int SEQUENCES  = 32;
  localparam int FIELDS     = 16;
  localparam int RESULTS    = ROWS * COLS;

  // Revision in ID[11:8]
  localparam logic [3:0] REVISION = 4'd1;

  // Index widths for ROWS of 4, 8 or 16
  localparam int ROW_BITS   = (ROWS == 16) ? 4 : (ROWS == 8) ? 3 : 2;
  localparam int GROUP_BITS = (GROUPS == 8) ? 3 : (GROUPS == 4) ? 2 : 1;
  localparam int INDEX_BITS = ROW_BITS + 2;

  // At sixteen rows a pass slice is half a reference word, and the
  // reference store registers each channel's slice apart before the two
  // are joined (Design Specification, section 13); four and eight rows
  // keep the whole word
  localparam bit REF_READ_SPLIT = (ROWS == 16);

  // Sample and reference fields
  localparam int SMP_BITS   = 6;
  localparam int REF_BITS   = 4;
  localparam int ACC_BITS   = 17;
  localparam int ENERGY     = 16;
  localparam int COMBINED   = 18;
  localparam int TERM_BITS  = 11;
  localparam int SCALED     = 12;

  // Command opcodes
  localparam logic [7:0] OP_CFG_WRITE   = 8'h01;
  localparam logic [7:0] OP_CFG_READ    = 8'h02;
  localparam logic [7:0] OP_REF_LOAD    = 8'h03;
  localparam logic [7:0] OP_SEARCH      = 8'h04;
  localparam logic [7:0] OP_AMBIGUITY   = 8'h05;
  localparam logic [7:0] OP_CAND_READ   = 8'h06;

  // Report opcodes
  localparam logic [7:0] OP_ACK         = 8'h80;
  localparam logic [7:0] OP_CFG_DATA    = 8'h81;
  localparam logic [7:0] OP_WINDOW_DONE = 8'h82;
  localparam logic [7:0] OP_SEARCH_DONE = 8'h83;
  localparam logic [7:0] OP_CANDIDATES  = 8'h84;
  localparam logic [7:0] OP_AMB_RESULT  = 8'h85;
  localparam logic [7:0] OP_ERROR       = 8'h8F;
  localparam logic [7:0] OP_ABORT       = 8'hFF;

  // Error codes
  localparam logic [7:0] ERR_OPCODE     = 8'h01;
  localparam logic [7:0] ERR_LENGTH     = 8'h02;
  localparam logic [7:0] ERR_BUSY       = 8'h03;
  localparam logic [7:0] ERR_ARGUMENT   = 8'h04;
  localparam logic [7:0] ERR_NOT_READY  = 8'h05;

  // Register addresses
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_LAG_FIRST  = 8'h01;
  localparam logic [7:0] REG_NUM_LAGS   = 8'h02;
  localparam logic [7:0] REG_PRE        = 8'h03;
  localparam logic [7:0] REG_SHIFT      = 8'h04;
  localparam logic [7:0] REG_STATUS     = 8'h07;

endpackage
