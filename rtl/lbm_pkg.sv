// Abacus-LBM shared definitions

package lbm_pkg;

  // site layout
  localparam int POPULATIONS = 9;
  localparam int POP_BITS = 16;
  localparam int TAG_BITS = 2;
  localparam int SITE_BITS = POPULATIONS * POP_BITS + TAG_BITS;
  localparam int MARK_BITS = 5;
  localparam int MAX_WIDTH = 128;
  localparam int COLUMN_BITS = 7;

  // population order
  localparam int DIR_REST = 0;
  localparam int DIR_E = 1;
  localparam int DIR_N = 2;
  localparam int DIR_W = 3;
  localparam int DIR_S = 4;
  localparam int DIR_NE = 5;
  localparam int DIR_NW = 6;
  localparam int DIR_SW = 7;
  localparam int DIR_SE = 8;

  // site tags
  localparam logic [1:0] TAG_FLUID = 2'd0;
  localparam logic [1:0] TAG_WALL = 2'd1;
  localparam logic [1:0] TAG_INLET = 2'd2;
  localparam logic [1:0] TAG_HALO = 2'd3;

  // mark bits
  localparam int MARK_FIRST_COLUMN = 0;
  localparam int MARK_LAST_COLUMN = 1;
  localparam int MARK_FIRST_ROW = 2;
  localparam int MARK_LAST_ROW = 3;
  localparam int MARK_FLUSH = 4;

  // lattice weights, unsigned with 16 fraction bits
  localparam int WEIGHT_REST = 29127;
  localparam int WEIGHT_AXIS = 7282;
  localparam int WEIGHT_DIAGONAL = 1820;

  // configuration formats
  localparam int OMEGA_BITS = 12;

  // row buffers
  localparam int ROWBUF_MACROS = 3;
  localparam int ROWBUF_ADDR_BITS = 7;
  localparam int ROWBUF_DATA_BITS = 64;

  // bits of each macro's word that a row delay uses: 98 across macros 0 and 1
  // (six populations and the tag), 50 in macro 2 (three and the tag)
  localparam int ROWBUF_WORD_USED[ROWBUF_MACROS] = '{64, 34, 50};

  // pass-through bus
  localparam int RESULT_BUS_BITS = 265;

  // scan
  localparam int SCAN_CHAINS = 8;

  // streams
  localparam int STREAM_BITS = 256;
  localparam int STREAM_BYTES = STREAM_BITS / 8;

  // writer buffer
  localparam int WRITER_ENTRIES = 128;

  // collision datapath, stage-2 register to stage-7 register
  localparam int COLLISION_LATENCY = 5;

  // cycles from a valid site on site_in to the site that it releases on site_out
  localparam int TILE_LATENCY = 10;

endpackage
