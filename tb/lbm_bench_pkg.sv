// Abacus-LBM bench helpers

package lbm_bench_pkg;
  import lbm_reference_pkg::*;

  // register offsets
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_OMEGA = 8'h08;
  localparam logic [7:0] REG_RHO_IN = 8'h0C;
  localparam logic [7:0] REG_UX_IN = 8'h10;
  localparam logic [7:0] REG_UY_IN = 8'h14;
  localparam logic [7:0] REG_WIDTH = 8'h18;
  localparam logic [7:0] REG_ROWS = 8'h1C;
  localparam logic [7:0] REG_STRIPS = 8'h20;
  localparam logic [7:0] REG_DEPTH = 8'h24;
  localparam logic [7:0] REG_PROGRESS = 8'h28;
  // PROGRESS follows the core, so it is judged apart from the shadow copy
  localparam int REGISTERS = 10;

  // STATUS fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CONFIG_ERROR = 1;
  localparam int STATUS_READY = 2;
  localparam int STATUS_FRAME_ERROR = 3;
  localparam int STATUS_DONE = 4;

  // AHB-Lite codes
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // expected responses
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY = 2;
  localparam int EXPECT_NOTHING = 3;
  localparam int EXPECT_ABANDONED = 4;

  // site tags
  localparam logic [1:0] TAG_FLUID = 2'd0;
  localparam logic [1:0] TAG_WALL = 2'd1;
  localparam logic [1:0] TAG_INLET = 2'd2;
  localparam logic [1:0] TAG_HALO = 2'd3;

  localparam int SITE_BITS = 146;
  localparam int STREAM_BITS = 256;
  localparam int STREAM_BYTES = 32;

  // register fields
  function automatic logic [31:0] register_mask(logic [7:0] offset);
    case (offset)
      REG_CONTROL: return 32'h0000_0001;
      REG_STATUS: return 32'h0000_001F;
      REG_OMEGA: return 32'h0000_0FFF;
      REG_RHO_IN, REG_UX_IN, REG_UY_IN: return 32'h0000_FFFF;
      REG_WIDTH: return 32'h0000_00FF;
      REG_ROWS, REG_STRIPS: return 32'h0000_FFFF;
      REG_DEPTH: return 32'h0000_000F;
      REG_PROGRESS: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] offset, int depth);
    case (offset)
      REG_STATUS: return 32'h1;
      REG_OMEGA: return 32'h800;
      REG_WIDTH: return 32'd128;
      REG_ROWS, REG_STRIPS: return 32'd1;
      REG_DEPTH: return 32'(depth);
      default: return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [7:0] offset);
    case (offset)
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_OMEGA: return "OMEGA";
      REG_RHO_IN: return "RHO_IN";
      REG_UX_IN: return "UX_IN";
      REG_UY_IN: return "UY_IN";
      REG_WIDTH: return "WIDTH";
      REG_ROWS: return "ROWS";
      REG_STRIPS: return "STRIPS";
      REG_DEPTH: return "DEPTH";
      REG_PROGRESS: return "PROGRESS";
      default: return $sformatf("offset 0x%02h", offset);
    endcase
  endfunction

  function automatic lbm_config_t make_config(int omega, int rho_in, int ux_in, int uy_in);
    lbm_config_t cfg;
    cfg.omega = 12'(omega);
    cfg.rho_in = 16'(rho_in);
    cfg.ux_in = 16'(ux_in);
    cfg.uy_in = 16'(uy_in);
    return cfg;
  endfunction

  function automatic int row_beats(int sites);
    return (SITE_BITS * sites + STREAM_BITS - 1) / STREAM_BITS;
  endfunction

  function automatic string site_text(site_t site);
    string text;
    text = $sformatf("tag %0d pops", site[145:144]);
    for (int i = 0; i < 9; i++) text = {text, $sformatf(" %0d", $signed(site[16 * i +: 16]))};
    return text;
  endfunction

  // Generator state is explicit so that every simulator draws the same data.
  class bench_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(longint unsigned seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 64'h0) state = 64'h1;
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      longint span;
      if (high <= low) return low;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'({32'b0, next32()}) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] word256();
      logic [255:0] word;
      for (int i = 0; i < 8; i++) word[32 * i +: 32] = next32();
      return word;
    endfunction
  endclass

  // How a strip's sites are drawn
  typedef struct {
    bit wall_rows;
    int inlet_column;
    int obstacle_column;
    int obstacle_row;
    int obstacle_width;
    int obstacle_height;
    int limit;
    int extreme_percent;
    int wall_percent;
    int inlet_percent;
    int halo_percent;
    bit uniform;
    site_t uniform_site;
  } strip_style_t;

  function automatic strip_style_t channel_style(int width, int height, int depth);
    strip_style_t style;
    style.wall_rows = 1;
    style.inlet_column = depth + 1 < width ? depth + 1 : -1;
    style.obstacle_column = width / 2;
    style.obstacle_row = height / 2;
    style.obstacle_width = width >= 24 ? 3 : 1;
    style.obstacle_height = height >= 6 ? 2 : 1;
    style.limit = 1999;
    style.extreme_percent = 0;
    style.wall_percent = 0;
    style.inlet_percent = 0;
    style.halo_percent = 0;
    style.uniform = 0;
    style.uniform_site = '0;
    return style;
  endfunction

  function automatic strip_style_t scattered_style(int limit);
    strip_style_t style;
    style.wall_rows = 0;
    style.inlet_column = -1;
    style.obstacle_column = -1;
    style.obstacle_row = -1;
    style.obstacle_width = 0;
    style.obstacle_height = 0;
    style.limit = limit;
    style.extreme_percent = 0;
    style.wall_percent = 8;
    style.inlet_percent = 6;
    style.halo_percent = 3;
    style.uniform = 0;
    style.uniform_site = '0;
    return style;
  endfunction

  // A fluid site whose momentum saturates along one diagonal, populations in
  // the order rest, E, N, W, S, NE, NW, SW, SE
  function automatic site_t diagonal_site(int sign_x, int sign_y);
    site_t site;
    int high;
    int low;
    high = 32767;
    low = -32768;
    site = '0;
    site[145:144] = TAG_FLUID;
    site[15:0] = 16'(high);
    site[31:16] = 16'(sign_x > 0 ? high : low);
    site[47:32] = 16'(sign_y > 0 ? high : low);
    site[63:48] = 16'(sign_x > 0 ? low : high);
    site[79:64] = 16'(sign_y > 0 ? low : high);
    return site;
  endfunction

  function automatic site_t make_site(bench_random rng, logic [1:0] tag, int limit,
                                      int extreme_percent);
    site_t site;
    int value;
    site = '0;
    site[145:144] = tag;
    for (int i = 0; i < 9; i++) begin
      if (extreme_percent > 0 && rng.chance(extreme_percent))
        value = rng.chance(50) ? 32767 - rng.range(0, 2) : -32768 + rng.range(0, 2);
      else
        value = rng.range(-limit, limit);
      site[16 * i +: 16] = 16'(value);
    end
    return site;
  endfunction

  function automatic void make_strip(bench_random rng, strip_style_t style, int width, int height,
                                     output site_t sites[]);
    logic [1:0] tag;
    int pick;
    sites = new[width * height];
    for (int r = 0; r < height; r++) begin
      for (int x = 0; x < width; x++) begin
        tag = TAG_FLUID;
        pick = rng.range(0, 99);
        if (pick < style.wall_percent) tag = TAG_WALL;
        else if (pick < style.wall_percent + style.inlet_percent) tag = TAG_INLET;
        else if (pick < style.wall_percent + style.inlet_percent + style.halo_percent) tag = TAG_HALO;
        if (x == style.inlet_column) tag = TAG_INLET;
        if (x >= style.obstacle_column && x < style.obstacle_column + style.obstacle_width &&
            r >= style.obstacle_row && r < style.obstacle_row + style.obstacle_height)
          tag = TAG_WALL;
        if (style.wall_rows && (r == 0 || r == height - 1)) tag = TAG_WALL;
        sites[r * width + x] = make_site(rng, tag, style.limit, style.extreme_percent);
        if (style.uniform && tag == TAG_FLUID) sites[r * width + x] = style.uniform_site;
      end
    end
  endfunction

  // One strip: its input beats and the beats the engine must write for it
  class strip_plan;
    int index;
    int width;
    int height;
    int depth;
    lbm_config_t cfg;
    site_t sites[];
    site_t kept[];
    int in_row_beats;
    logic [255:0] in_data[];
    bit in_last[];
    int kept_width;
    int out_row_beats;
    logic [255:0] out_data[];
    logic [31:0] out_keep[];
    bit out_last[];

    function new(int index, lbm_config_t cfg, int depth, int width, int height, site_t sites[]);
      this.index = index;
      this.cfg = cfg;
      this.depth = depth;
      this.width = width;
      this.height = height;
      this.sites = sites;
      build_input();
      build_output();
    endfunction

    function void build_input();
      site_t row[];
      logic [255:0] beats[];
      int last_bytes;
      in_row_beats = row_beats(width);
      in_data = new[height * in_row_beats];
      in_last = new[height * in_row_beats];
      row = new[width];
      for (int r = 0; r < height; r++) begin
        for (int x = 0; x < width; x++) row[x] = sites[r * width + x];
        pack_row(row, beats, last_bytes);
        for (int b = 0; b < in_row_beats; b++) begin
          in_data[r * in_row_beats + b] = beats[b];
          in_last[r * in_row_beats + b] = (b == in_row_beats - 1);
        end
      end
    endfunction

    function void build_output();
      site_t row[];
      logic [255:0] beats[];
      int last_bytes;
      kept_width = width - 2 * depth;
      out_row_beats = row_beats(kept_width);
      expected_rows(cfg, depth, width, height, sites, kept);
      out_data = new[height * out_row_beats];
      out_keep = new[height * out_row_beats];
      out_last = new[height * out_row_beats];
      row = new[kept_width];
      for (int r = 0; r < height; r++) begin
        for (int k = 0; k < kept_width; k++) row[k] = kept[r * kept_width + k];
        pack_row(row, beats, last_bytes);
        for (int b = 0; b < out_row_beats; b++) begin
          out_data[r * out_row_beats + b] = beats[b];
          out_last[r * out_row_beats + b] = (b == out_row_beats - 1);
          if (b == out_row_beats - 1 && last_bytes < STREAM_BYTES)
            out_keep[r * out_row_beats + b] = (32'h1 << last_bytes) - 32'h1;
          else
            out_keep[r * out_row_beats + b] = 32'hFFFF_FFFF;
        end
      end
    endfunction

    function int in_beats();
      return in_data.size();
    endfunction

    function int out_beats();
      return out_data.size();
    endfunction

    function int out_sites();
      return height * kept_width;
    endfunction
  endclass

endpackage
