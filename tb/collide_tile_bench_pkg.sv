// Collide tile bench helpers

package collide_tile_bench_pkg;
  import lbm_reference_pkg::*;
  import lbm_bench_pkg::*;

  localparam int TILE_LATENCY = 10;
  localparam int COLUMNS = 128;
  localparam int COLUMN_AFTER_RESET = 64;

  // mark bits
  localparam int FIRST_COLUMN = 0;
  localparam int LAST_COLUMN = 1;
  localparam int FIRST_ROW = 2;
  localparam int LAST_ROW = 3;
  localparam int FLUSH = 4;
  localparam logic [4:0] FLUSH_MARK = 5'b10000;
  localparam logic [2:0] FLUSH_ROW = 3'b100;

  // population fields of a site
  localparam int POP_REST = 0;
  localparam int POP_E = 16;
  localparam int POP_N = 32;
  localparam int POP_W = 48;
  localparam int POP_S = 64;
  localparam int POP_NE = 80;
  localparam int POP_NW = 96;
  localparam int POP_SW = 112;
  localparam int POP_SE = 128;
  localparam int TAG = 144;

  // row-buffer word fields on the write port
  localparam int WORD_BITS = 192;
  localparam int SOUTH_FIRST = 128;
  localparam int SOUTH_BITS = 50;

  // One site on the tile's west edge, with the strip site that it is, if any
  typedef struct {
    site_t data;
    logic [4:0] mark;
    int strip;
    int site;
  } stream_site_t;

  // One strip and the reference result of one timestep on it
  class strip_result;
    int width;
    int height;
    site_t sites[];
    site_t stepped[];

    function new(lbm_config_t cfg, int width, int height, site_t sites[]);
      this.width = width;
      this.height = height;
      this.sites = sites;
      step_strip(cfg, width, height, sites, stepped);
    endfunction
  endclass

  // What the tile must emit and write back, from the sites it has taken since
  // its last reset. Output k is released by input k and is the centre of the
  // window that input k-1 completes.
  class tile_model;
    strip_result strips[$];

    stream_site_t inputs[$];
    int input_column[$];
    int input_x[$];
    int middle_index[$];
    logic [2:0] middle_marks[$];

    site_t expected_data[$];
    logic [4:0] expected_mark[$];
    bit expected_known[$];
    int emitted;
    int written;

    int row_start;
    int previous_row_start;
    logic [2:0] last_row_marks;
    logic [2:0] middle_row_marks;
    int column;

    function new();
      reset();
    endfunction

    // Forget the sites taken before the reset. The reset column comes out first.
    function void reset();
      inputs.delete();
      input_column.delete();
      input_x.delete();
      middle_index.delete();
      middle_marks.delete();
      expected_data.delete();
      expected_mark.delete();
      expected_known.delete();
      expected_data.push_back(halo_site());
      expected_mark.push_back(FLUSH_MARK);
      expected_known.push_back(1);
      emitted = 0;
      written = 0;
      row_start = -1;
      previous_row_start = -1;
      last_row_marks = FLUSH_ROW;
      middle_row_marks = FLUSH_ROW;
      column = COLUMN_AFTER_RESET;
    endfunction

    function int add_strip(lbm_config_t cfg, int width, int height, site_t sites[]);
      strip_result strip;
      strip = new(cfg, width, height, sites);
      strips.push_back(strip);
      return strips.size() - 1;
    endfunction

    // Take one valid input site
    function void accept(stream_site_t item);
      int index;
      int x;
      int middle;
      stream_site_t above;

      index = inputs.size();
      if (item.mark[FIRST_COLUMN]) begin
        middle_row_marks = last_row_marks;
        previous_row_start = row_start;
        row_start = index;
        column = 0;
      end else begin
        column = (column + 1) % COLUMNS;
      end
      x = row_start >= 0 ? index - row_start : -1;
      middle = -1;
      if (previous_row_start >= 0 && x >= 0 && previous_row_start + x < row_start)
        middle = previous_row_start + x;

      // the window centre is this site's column in the row before
      expected_mark.push_back({middle_row_marks, item.mark[LAST_COLUMN:FIRST_COLUMN]});
      if (middle_row_marks[FLUSH - FIRST_ROW]) begin
        expected_data.push_back(halo_site());
        expected_known.push_back(1);
      end else if (middle >= 0 && inputs[middle].strip >= 0) begin
        above = inputs[middle];
        expected_data.push_back(strips[above.strip].stepped[above.site]);
        expected_known.push_back(1);
      end else begin
        expected_data.push_back(halo_site());
        expected_known.push_back(0);
      end

      inputs.push_back(item);
      input_column.push_back(column);
      input_x.push_back(x);
      middle_index.push_back(middle);
      middle_marks.push_back(middle_row_marks);
      last_row_marks = item.mark[FLUSH:FIRST_ROW];
    endfunction

    // Give the word that write-back k must carry and the bits that the
    // specification fixes. The north-moving slots of a flush row and the
    // reflections from beyond the strip's edge columns are left free.
    function void write_word(int k, output logic [WORD_BITS-1:0] word,
                             output logic [WORD_BITS-1:0] care);
      site_t site;
      site_t above;
      int width;

      site = inputs[k].data;
      word = '0;
      care = '1;

      // copy the arriving site into the one-row delay
      word[0 +: 16] = site[POP_REST +: 16];
      word[16 +: 16] = site[POP_E +: 16];
      word[32 +: 16] = site[POP_W +: 16];
      word[48 +: 16] = site[POP_N +: 16];
      word[64 +: 16] = site[POP_NE +: 16];
      word[80 +: 16] = site[POP_NW +: 16];
      word[96 +: 2] = site[TAG +: 2];

      // copy the row before into the second-row delay, as halo from a flush row
      // and reflected at a wall
      if (middle_marks[k][FLUSH - FIRST_ROW]) begin
        care[SOUTH_FIRST +: 48] = '0;
        word[SOUTH_FIRST + 48 +: 2] = TAG_HALO;
      end else if (middle_index[k] < 0) begin
        care[SOUTH_FIRST +: SOUTH_BITS] = '0;
      end else begin
        above = inputs[middle_index[k]].data;
        width = strips[inputs[middle_index[k]].strip].width;
        word[SOUTH_FIRST + 48 +: 2] = above[TAG +: 2];
        if (above[TAG +: 2] == TAG_WALL) begin
          word[SOUTH_FIRST +: 16] = site[POP_S +: 16];
          if (input_x[k] < width - 1 && k + 1 < inputs.size())
            word[SOUTH_FIRST + 16 +: 16] = inputs[k + 1].data[POP_SW +: 16];
          else
            care[SOUTH_FIRST + 16 +: 16] = '0;
          if (input_x[k] > 0)
            word[SOUTH_FIRST + 32 +: 16] = inputs[k - 1].data[POP_SE +: 16];
          else
            care[SOUTH_FIRST + 32 +: 16] = '0;
        end else begin
          word[SOUTH_FIRST +: 16] = above[POP_N +: 16];
          word[SOUTH_FIRST + 16 +: 16] = above[POP_NE +: 16];
          word[SOUTH_FIRST + 32 +: 16] = above[POP_NW +: 16];
        end
      end
    endfunction

    // Count the sites that entered and have not come out, the reset column included
    function int in_flight();
      return expected_data.size() - emitted;
    endfunction
  endclass

  // Append the input sites of one run. Sites that the tiles ahead emit after a
  // reset come first, then the run's strips and the flush rows behind them.
  function automatic void build_run(tile_model model, bench_random rng, lbm_config_t cfg,
                                    int width, int height, int strips, strip_style_t style,
                                    int reset_sites, int lead_rows, int flush_rows,
                                    ref stream_site_t items[$]);
    site_t sites[];
    stream_site_t item;
    int strip;

    // add the reset columns of the tiles ahead
    for (int k = 0; k < reset_sites; k++) begin
      item.data = halo_site();
      item.mark = FLUSH_MARK;
      item.strip = -1;
      item.site = -1;
      items.push_back(item);
    end

    // add flush rows ahead of the strips, as the tiles ahead emit them
    for (int r = 0; r < lead_rows; r++) add_flush_row(width, items);

    // add the strips with their marks
    for (int s = 0; s < strips; s++) begin
      make_strip(rng, style, width, height, sites);
      strip = model.add_strip(cfg, width, height, sites);
      for (int r = 0; r < height; r++) begin
        for (int x = 0; x < width; x++) begin
          item.data = sites[r * width + x];
          item.mark = '0;
          item.mark[FIRST_COLUMN] = x == 0;
          item.mark[LAST_COLUMN] = x == width - 1;
          item.mark[FIRST_ROW] = r == 0;
          item.mark[LAST_ROW] = r == height - 1;
          item.strip = strip;
          item.site = r * width + x;
          items.push_back(item);
        end
      end
    end

    // push the run's last rows out
    for (int r = 0; r < flush_rows; r++) add_flush_row(width, items);
  endfunction

  function automatic void add_flush_row(int width, ref stream_site_t items[$]);
    stream_site_t item;
    for (int x = 0; x < width; x++) begin
      item.data = halo_site();
      item.mark = FLUSH_MARK;
      item.mark[FIRST_COLUMN] = x == 0;
      item.mark[LAST_COLUMN] = x == width - 1;
      item.strip = -1;
      item.site = -1;
      items.push_back(item);
    end
  endfunction

  // A uniform fluid site, populations in the order rest, E, N, W, S, NE, NW, SW, SE
  function automatic site_t uniform_site(int rest, int axis, int diagonal);
    site_t site;
    site = '0;
    site[TAG +: 2] = TAG_FLUID;
    site[POP_REST +: 16] = 16'(rest);
    for (int i = 1; i < 5; i++) site[16 * i +: 16] = 16'(axis);
    for (int i = 5; i < 9; i++) site[16 * i +: 16] = 16'(diagonal);
    return site;
  endfunction

endpackage
