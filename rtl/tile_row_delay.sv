// Collide tile row-buffer requests

module tile_row_delay
  import lbm_pkg::*;
(
  input  logic                                        clock,
  input  logic                                        reset_n,
  input  logic                                        test_enable,

  // Arriving site, for the column counter
  input  logic                                        site_in_valid,
  input  logic                                        site_in_first_column,

  // Window shift and the east column before the shift
  input  logic                                        shift,
  input  logic                                        window_filled,
  input  logic [POP_BITS-1:0]                         east_north_rest,
  input  logic [POP_BITS-1:0]                         east_north_east,
  input  logic [POP_BITS-1:0]                         east_north_west,
  input  logic [POP_BITS-1:0]                         east_north_north,
  input  logic [POP_BITS-1:0]                         east_north_northeast,
  input  logic [POP_BITS-1:0]                         east_north_northwest,
  input  logic [TAG_BITS-1:0]                         east_north_tag,
  input  logic [POP_BITS-1:0]                         east_north_south,
  input  logic [POP_BITS-1:0]                         east_middle_north,
  input  logic [POP_BITS-1:0]                         east_middle_northeast,
  input  logic [POP_BITS-1:0]                         east_middle_northwest,
  input  logic [TAG_BITS-1:0]                         east_middle_tag,
  input  logic                                        east_middle_flush,

  // Arriving-row neighbours of the east column, for the wall reflection
  input  logic [POP_BITS-1:0]                         centre_north_southeast,
  input  logic [POP_BITS-1:0]                         align_north_southwest,

  // Row-buffer macros
  output logic [ROWBUF_MACROS-1:0]                    rowbuf_read_enable,
  output logic [ROWBUF_MACROS*ROWBUF_ADDR_BITS-1:0]   rowbuf_read_address,
  output logic [ROWBUF_MACROS-1:0]                    rowbuf_write_enable,
  output logic [ROWBUF_MACROS*ROWBUF_ADDR_BITS-1:0]   rowbuf_write_address,
  output logic [ROWBUF_MACROS*ROWBUF_DATA_BITS-1:0]   rowbuf_write_data
);

  // Row-buffer words: macros 0 and 1 hold the middle word, macro 2 the south word
  localparam int MIDDLE_WORD_BITS = 6 * POP_BITS + TAG_BITS;
  localparam int MIDDLE_REST = 0;
  localparam int MIDDLE_EAST = POP_BITS;
  localparam int MIDDLE_WEST = 2 * POP_BITS;
  localparam int MIDDLE_NORTH = 3 * POP_BITS;
  localparam int MIDDLE_NORTHEAST = 4 * POP_BITS;
  localparam int MIDDLE_NORTHWEST = 5 * POP_BITS;
  localparam int MIDDLE_TAG = 6 * POP_BITS;
  localparam int MIDDLE_HIGH_BITS = MIDDLE_WORD_BITS - ROWBUF_DATA_BITS;
  localparam int SOUTH_WORD_BITS = 3 * POP_BITS + TAG_BITS;
  localparam int SOUTH_NORTH = 0;
  localparam int SOUTH_NORTHEAST = POP_BITS;
  localparam int SOUTH_NORTHWEST = 2 * POP_BITS;
  localparam int SOUTH_TAG = 3 * POP_BITS;

  logic [COLUMN_BITS-1:0]      column;
  logic                        read_enable;
  logic [COLUMN_BITS-1:0]      align_column;
  logic [COLUMN_BITS-1:0]      east_column;
  logic                        write_request;
  logic                        east_wall;
  logic [MIDDLE_WORD_BITS-1:0] middle_word;
  logic [SOUTH_WORD_BITS-1:0]  south_word;
  logic                        write_enable;
  logic [COLUMN_BITS-1:0]      write_column;
  logic [MIDDLE_WORD_BITS-1:0] write_middle_word;
  logic [SOUTH_WORD_BITS-1:0]  write_south_word;
  logic                        align_clock;
  logic                        east_clock;
  logic                        write_clock;

  // Count columns from the first-column mark; the counter is the read address
  // Reset the counter to mid-range. Each tile emits one site with reset marks
  // before its first real row, so tile k sees k sites with no first-column
  // mark, which then count up from 65 and are written back three sites later.
  // Starting at 0 would put them on the first real row's columns 1 and 2 and
  // make a read and a write meet on one address.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      column <= COLUMN_BITS'(MAX_WIDTH / 2);
    end else begin
      read_enable <= site_in_valid;
      if (site_in_valid) begin
        if (site_in_first_column) begin
          column <= '0;
        end else begin
          column <= column + 1'b1;
        end
      end
    end
  end

  assign rowbuf_read_enable = {ROWBUF_MACROS{read_enable}};
  assign rowbuf_read_address = {ROWBUF_MACROS{column}};

  // Carry the column address along with the site into the window
  clock_gate u_align_gate (
    .clock(clock),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clock(align_clock)
  );

  clock_gate u_east_gate (
    .clock(clock),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clock(east_clock)
  );

  always_ff @(posedge align_clock) begin
    align_column <= column;
  end

  always_ff @(posedge east_clock) begin
    east_column <= align_column;
  end

  // Write the east column back when the next site shifts the window, because
  // the wall reflection needs the arriving site east of it
  assign write_request = shift & window_filled;

  // Copy the arriving site into the one-row delay
  always_comb begin
    middle_word = '0;
    middle_word[MIDDLE_REST +: POP_BITS] = east_north_rest;
    middle_word[MIDDLE_EAST +: POP_BITS] = east_north_east;
    middle_word[MIDDLE_WEST +: POP_BITS] = east_north_west;
    middle_word[MIDDLE_NORTH +: POP_BITS] = east_north_north;
    middle_word[MIDDLE_NORTHEAST +: POP_BITS] = east_north_northeast;
    middle_word[MIDDLE_NORTHWEST +: POP_BITS] = east_north_northwest;
    middle_word[MIDDLE_TAG +: TAG_BITS] = east_north_tag;
  end

  // Copy the middle row into the second-row delay, as halo from a flush row
  // and with the arriving row's opposite populations at a wall
  assign east_wall = !east_middle_flush && (east_middle_tag == TAG_WALL);

  always_comb begin
    south_word = '0;
    if (east_wall) begin
      south_word[SOUTH_NORTH +: POP_BITS] = east_north_south;
      south_word[SOUTH_NORTHEAST +: POP_BITS] = align_north_southwest;
      south_word[SOUTH_NORTHWEST +: POP_BITS] = centre_north_southeast;
    end else begin
      south_word[SOUTH_NORTH +: POP_BITS] = east_middle_north;
      south_word[SOUTH_NORTHEAST +: POP_BITS] = east_middle_northeast;
      south_word[SOUTH_NORTHWEST +: POP_BITS] = east_middle_northwest;
    end
    if (east_middle_flush) begin
      south_word[SOUTH_TAG +: TAG_BITS] = TAG_HALO;
    end else begin
      south_word[SOUTH_TAG +: TAG_BITS] = east_middle_tag;
    end
  end

  // Register the write request
  clock_gate u_write_gate (
    .clock(clock),
    .enable(write_request),
    .test_enable(test_enable),
    .gated_clock(write_clock)
  );

  // Reset the write address along with its enable, so that no macro address
  // pin is unknown after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_column <= '0;
    end else begin
      write_enable <= write_request;
      if (write_request) begin
        write_column <= east_column;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    write_middle_word <= middle_word;
    write_south_word <= south_word;
  end

  assign rowbuf_write_enable = {ROWBUF_MACROS{write_enable}};
  assign rowbuf_write_address = {ROWBUF_MACROS{write_column}};

  // Fill the unused high bits of macros 1 and 2 with zeros
  assign rowbuf_write_data = {
    {(ROWBUF_DATA_BITS - SOUTH_WORD_BITS){1'b0}},
    write_south_word,
    {(ROWBUF_DATA_BITS - MIDDLE_HIGH_BITS){1'b0}},
    write_middle_word
  };

endmodule
