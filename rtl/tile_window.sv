// Collide tile 3x3 window

module tile_window
  import lbm_pkg::*;
(
  input  logic                                      clock,
  input  logic                                      reset_n,
  input  logic                                      test_enable,

  // Aligned site and its row-buffer words
  input  logic                                      shift,
  input  logic [SITE_BITS-1:0]                      align_site,
  input  logic [MARK_BITS-1:0]                      align_mark,
  input  logic [ROWBUF_MACROS*ROWBUF_DATA_BITS-1:0] rowbuf_read_data,

  // Window state
  output logic                                      window_valid,
  output logic                                      window_filled,

  // East column
  output logic [POP_BITS-1:0]                       east_north_rest,
  output logic [POP_BITS-1:0]                       east_north_east,
  output logic [POP_BITS-1:0]                       east_north_west,
  output logic [POP_BITS-1:0]                       east_north_north,
  output logic [POP_BITS-1:0]                       east_north_south,
  output logic [POP_BITS-1:0]                       east_north_northeast,
  output logic [POP_BITS-1:0]                       east_north_northwest,
  output logic [POP_BITS-1:0]                       east_north_southwest,
  output logic [TAG_BITS-1:0]                       east_north_tag,
  output logic [POP_BITS-1:0]                       east_middle_west,
  output logic [POP_BITS-1:0]                       east_middle_north,
  output logic [POP_BITS-1:0]                       east_middle_northeast,
  output logic [POP_BITS-1:0]                       east_middle_northwest,
  output logic [TAG_BITS-1:0]                       east_middle_tag,
  output logic                                      east_middle_flush,
  output logic [POP_BITS-1:0]                       east_south_northwest,
  output logic [TAG_BITS-1:0]                       east_south_tag,

  // Centre column
  output logic [MARK_BITS-1:0]                      centre_mark,
  output logic                                      centre_north_flush,
  output logic                                      centre_south_flush,
  output logic [POP_BITS-1:0]                       centre_north_south,
  output logic [POP_BITS-1:0]                       centre_north_southeast,
  output logic [TAG_BITS-1:0]                       centre_north_tag,
  output logic [POP_BITS-1:0]                       centre_middle_rest,
  output logic [POP_BITS-1:0]                       centre_middle_east,
  output logic [POP_BITS-1:0]                       centre_middle_west,
  output logic [POP_BITS-1:0]                       centre_middle_north,
  output logic [POP_BITS-1:0]                       centre_middle_northeast,
  output logic [POP_BITS-1:0]                       centre_middle_northwest,
  output logic [TAG_BITS-1:0]                       centre_middle_tag,
  output logic [POP_BITS-1:0]                       centre_south_north,
  output logic [TAG_BITS-1:0]                       centre_south_tag,

  // West column
  output logic [POP_BITS-1:0]                       west_north_southeast,
  output logic [TAG_BITS-1:0]                       west_north_tag,
  output logic [POP_BITS-1:0]                       west_middle_east,
  output logic [TAG_BITS-1:0]                       west_middle_tag,
  output logic [POP_BITS-1:0]                       west_south_northeast,
  output logic [TAG_BITS-1:0]                       west_south_tag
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

  // Marks of an empty column: no column mark, every row flush
  localparam logic [MARK_BITS-1:0] FLUSH_MARK = MARK_BITS'(1) << MARK_FLUSH;
  localparam logic [MARK_FLUSH:MARK_FIRST_ROW] FLUSH_ROW = FLUSH_MARK[MARK_FLUSH:MARK_FIRST_ROW];

  logic [MIDDLE_WORD_BITS-1:0]       middle_word;
  logic [SOUTH_WORD_BITS-1:0]        south_word;
  logic                              first_column;
  logic [MARK_FLUSH:MARK_FIRST_ROW]  row_marks_one;
  logic [MARK_FLUSH:MARK_FIRST_ROW]  row_marks_two;
  logic [MARK_FLUSH:MARK_FIRST_ROW]  middle_row_marks;
  logic [MARK_FLUSH:MARK_FIRST_ROW]  south_row_marks;
  logic [MARK_BITS-1:0]              east_mark;
  logic [MARK_FLUSH:MARK_FIRST_ROW]  east_north_row_marks;
  logic                              east_south_flush;
  logic [POP_BITS-1:0]               east_north_southeast;
  logic [POP_BITS-1:0]               east_middle_rest;
  logic [POP_BITS-1:0]               east_middle_east;
  logic [POP_BITS-1:0]               east_south_north;
  logic [POP_BITS-1:0]               east_south_northeast;
  logic [POP_BITS-1:0]               centre_south_northeast;
  logic                              window_clock;

  // Split the row-buffer read data into its words
  assign middle_word = {
    rowbuf_read_data[ROWBUF_DATA_BITS +: MIDDLE_HIGH_BITS],
    rowbuf_read_data[0 +: ROWBUF_DATA_BITS]
  };
  assign south_word = rowbuf_read_data[2 * ROWBUF_DATA_BITS +: SOUTH_WORD_BITS];

  // Take the marks of the delayed rows; at a first column they move on by a
  // row, and the site before it carries the marks of the row now delayed once
  assign first_column = align_mark[MARK_FIRST_COLUMN];

  always_comb begin
    if (first_column) begin
      middle_row_marks = east_north_row_marks;
      south_row_marks = row_marks_one;
    end else begin
      middle_row_marks = row_marks_one;
      south_row_marks = row_marks_two;
    end
  end

  // Shift the marks
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
      window_filled <= 1'b0;
      row_marks_one <= FLUSH_ROW;
      row_marks_two <= FLUSH_ROW;
      east_mark <= FLUSH_MARK;
      east_north_row_marks <= FLUSH_ROW;
      east_south_flush <= 1'b1;
      centre_mark <= FLUSH_MARK;
      centre_north_flush <= 1'b1;
      centre_south_flush <= 1'b1;
    end else begin
      window_valid <= shift;
      if (shift) begin
        window_filled <= 1'b1;
        if (first_column) begin
          row_marks_one <= east_north_row_marks;
          row_marks_two <= row_marks_one;
        end
        east_mark <= {middle_row_marks, align_mark[MARK_LAST_COLUMN:MARK_FIRST_COLUMN]};
        east_north_row_marks <= align_mark[MARK_FLUSH:MARK_FIRST_ROW];
        east_south_flush <= south_row_marks[MARK_FLUSH];
        centre_mark <= east_mark;
        centre_north_flush <= east_north_row_marks[MARK_FLUSH];
        centre_south_flush <= east_south_flush;
      end
    end
  end

  assign east_middle_flush = east_mark[MARK_FLUSH];

  // Shift the populations and tags on each valid site
  clock_gate u_window_gate (
    .clock(clock),
    .enable(shift),
    .test_enable(test_enable),
    .gated_clock(window_clock)
  );

  // Capture the row-buffer read data straight into the east column, in the
  // cycle after the read, so that the macro output meets a register
  always_ff @(posedge window_clock) begin
    east_north_rest <= align_site[DIR_REST * POP_BITS +: POP_BITS];
    east_north_east <= align_site[DIR_E * POP_BITS +: POP_BITS];
    east_north_west <= align_site[DIR_W * POP_BITS +: POP_BITS];
    east_north_north <= align_site[DIR_N * POP_BITS +: POP_BITS];
    east_north_south <= align_site[DIR_S * POP_BITS +: POP_BITS];
    east_north_northeast <= align_site[DIR_NE * POP_BITS +: POP_BITS];
    east_north_northwest <= align_site[DIR_NW * POP_BITS +: POP_BITS];
    east_north_southwest <= align_site[DIR_SW * POP_BITS +: POP_BITS];
    east_north_southeast <= align_site[DIR_SE * POP_BITS +: POP_BITS];
    east_north_tag <= align_site[SITE_BITS-1 -: TAG_BITS];
    east_middle_rest <= middle_word[MIDDLE_REST +: POP_BITS];
    east_middle_east <= middle_word[MIDDLE_EAST +: POP_BITS];
    east_middle_west <= middle_word[MIDDLE_WEST +: POP_BITS];
    east_middle_north <= middle_word[MIDDLE_NORTH +: POP_BITS];
    east_middle_northeast <= middle_word[MIDDLE_NORTHEAST +: POP_BITS];
    east_middle_northwest <= middle_word[MIDDLE_NORTHWEST +: POP_BITS];
    east_middle_tag <= middle_word[MIDDLE_TAG +: TAG_BITS];
    east_south_north <= south_word[SOUTH_NORTH +: POP_BITS];
    east_south_northeast <= south_word[SOUTH_NORTHEAST +: POP_BITS];
    east_south_northwest <= south_word[SOUTH_NORTHWEST +: POP_BITS];
    east_south_tag <= south_word[SOUTH_TAG +: TAG_BITS];

    centre_north_south <= east_north_south;
    centre_north_southeast <= east_north_southeast;
    centre_north_tag <= east_north_tag;
    centre_middle_rest <= east_middle_rest;
    centre_middle_east <= east_middle_east;
    centre_middle_west <= east_middle_west;
    centre_middle_north <= east_middle_north;
    centre_middle_northeast <= east_middle_northeast;
    centre_middle_northwest <= east_middle_northwest;
    centre_middle_tag <= east_middle_tag;
    centre_south_north <= east_south_north;
    centre_south_northeast <= east_south_northeast;
    centre_south_tag <= east_south_tag;

    west_north_southeast <= centre_north_southeast;
    west_north_tag <= centre_north_tag;
    west_middle_east <= centre_middle_east;
    west_middle_tag <= centre_middle_tag;
    west_south_northeast <= centre_south_northeast;
    west_south_tag <= centre_south_tag;
  end

endmodule
