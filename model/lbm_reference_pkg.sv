// Abacus-LBM reference model

package lbm_reference_pkg;

  typedef logic [145:0] site_t;

  typedef struct packed {
    logic [11:0] omega;
    logic signed [15:0] rho_in;
    logic signed [15:0] ux_in;
    logic signed [15:0] uy_in;
  } lbm_config_t;

  // site tags
  localparam logic [1:0] SITE_FLUID = 2'd0;
  localparam logic [1:0] SITE_WALL = 2'd1;
  localparam logic [1:0] SITE_INLET = 2'd2;
  localparam logic [1:0] SITE_HALO = 2'd3;

  // lattice in (x, r), order rest, E, N, W, S, NE, NW, SW, SE
  localparam int VELOCITY_X[9] = '{0, 1, 0, -1, 0, 1, -1, -1, 1};
  localparam int VELOCITY_R[9] = '{0, 0, 1, 0, -1, 1, 1, -1, -1};
  localparam int OPPOSITE[9] = '{0, 3, 4, 1, 2, 7, 8, 5, 6};
  localparam longint WEIGHT[9] = '{29127, 7282, 7282, 7282, 7282, 1820, 1820, 1820, 1820};

  // stream packing
  localparam int SITE_WIDTH = 146;
  localparam int BEAT_WIDTH = 256;
  localparam int BEAT_BYTES = BEAT_WIDTH / 8;

  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;

    if (shift <= 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) return quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint population(logic [143:0] populations, int i);
    return longint'($signed(populations[16 * i +: 16]));
  endfunction

  function automatic site_t halo_site();
    return {SITE_HALO, 144'b0};
  endfunction

  function automatic site_t equilibrium_site(lbm_config_t cfg, logic [1:0] tag, longint dr,
                                             longint jx, longint jy);
    site_t site;
    longint projection;
    longint velocity_term;
    longint speed_term;
    longint bracket;

    site = {tag, 144'b0};
    speed_term = rne(3 * (jx * jx + jy * jy), 15);
    for (int i = 0; i < 9; i++) begin
      projection = VELOCITY_X[i] * jx + VELOCITY_R[i] * jy;
      velocity_term = rne(9 * projection * projection, 15);
      bracket = dr + 3 * projection + velocity_term - speed_term;
      site[16 * i +: 16] = 16'(sat16(rne(bracket * WEIGHT[i], 16)));
    end
    return site;
  endfunction

  function automatic site_t collide_site(lbm_config_t cfg, logic [1:0] tag, logic [143:0] pulled);
    site_t equilibrium;
    site_t result;
    longint dr;
    longint jx;
    longint jy;
    longint omega;
    longint pulled_value;
    longint relaxation;

    // Treat inlet, wall and halo as the timestep does, so the function covers every tag.
    if (tag == SITE_WALL || tag == SITE_HALO) return {tag, 144'b0};
    if (tag == SITE_INLET)
      return equilibrium_site(cfg, tag, longint'($signed(cfg.rho_in)), longint'($signed(cfg.ux_in)),
                              longint'($signed(cfg.uy_in)));

    // moments
    dr = 0;
    jx = 0;
    jy = 0;
    for (int i = 0; i < 9; i++) begin
      dr += population(pulled, i);
      jx += VELOCITY_X[i] * population(pulled, i);
      jy += VELOCITY_R[i] * population(pulled, i);
    end
    equilibrium = equilibrium_site(cfg, tag, sat16(dr), sat16(jx), sat16(jy));

    // relaxation
    omega = longint'(cfg.omega);
    result = {tag, 144'b0};
    for (int i = 0; i < 9; i++) begin
      pulled_value = population(pulled, i);
      relaxation = rne(omega * (pulled_value - population(equilibrium[143:0], i)), 11);
      result[16 * i +: 16] = 16'(sat16(pulled_value - relaxation));
    end
    return result;
  endfunction

  function automatic void step_strip(input lbm_config_t cfg, input int width, input int height,
                                     input site_t sites_in[], output site_t sites_out[]);
    site_t neighbour[9];
    site_t upstream;
    logic [143:0] pulled;
    logic [1:0] tag;
    bit near_halo;
    int x;
    int r;
    int column;
    int row;

    sites_out = new[(width > 0 && height > 0) ? width * height : 0];
    if (sites_in.size() != sites_out.size()) begin
      $error("step_strip: %0d sites given for a %0d x %0d strip", sites_in.size(), width, height);
      return;
    end

    // Loop over the array rather than rows and columns. A strip of constant size
    // passed by the caller would otherwise be unrolled at compile time, which takes
    // the compiler tens of seconds.
    foreach (sites_out[k]) begin
      x = k % width;
      r = k / width;

      // gather the 3x3 window, halo outside the strip
      for (int i = 0; i < 9; i++) begin
        column = x + VELOCITY_X[i];
        row = r + VELOCITY_R[i];
        if (column < 0 || column >= width || row < 0 || row >= height) neighbour[i] = halo_site();
        else neighbour[i] = sites_in[row * width + column];
      end

      tag = neighbour[0][145:144];
      near_halo = 0;
      for (int i = 1; i < 9; i++) if (neighbour[i][145:144] == SITE_HALO) near_halo = 1;

      if (tag == SITE_FLUID && near_halo) begin
        sites_out[k] = halo_site();
        continue;
      end

      // pull with half-way bounce-back
      for (int i = 0; i < 9; i++) begin
        upstream = neighbour[OPPOSITE[i]];
        if (i != 0 && upstream[145:144] == SITE_WALL)
          pulled[16 * i +: 16] = neighbour[0][16 * OPPOSITE[i] +: 16];
        else
          pulled[16 * i +: 16] = upstream[16 * i +: 16];
      end
      sites_out[k] = collide_site(cfg, tag, pulled);
    end
  endfunction

  function automatic void run_strip(input lbm_config_t cfg, input int depth, input int width,
                                    input int height, input site_t sites_in[],
                                    output site_t sites_out[]);
    site_t current[];

    current = sites_in;
    for (int step = 0; step < depth; step++) begin
      step_strip(cfg, width, height, current, sites_out);
      current = sites_out;
    end
    sites_out = current;
  endfunction

  function automatic void expected_rows(input lbm_config_t cfg, input int depth, input int width,
                                        input int height, input site_t sites_in[],
                                        output site_t kept[]);
    site_t final_sites[];
    int kept_width;

    kept_width = width - 2 * depth;
    if (kept_width <= 0 || height <= 0) begin
      $error("expected_rows: a %0d x %0d strip keeps no site after %0d steps", width, height, depth);
      kept = new[0];
      return;
    end

    run_strip(cfg, depth, width, height, sites_in, final_sites);
    kept = new[height * kept_width];
    for (int r = 0; r < height; r++)
      for (int k = 0; k < kept_width; k++)
        kept[r * kept_width + k] = final_sites[r * width + depth + k];
  endfunction

  function automatic void pack_row(input site_t row[], output logic [255:0] beats[],
                                   output int last_beat_bytes);
    logic [511:0] shifted;
    int total_bits;
    int beat;
    int offset;

    total_bits = SITE_WIDTH * row.size();
    beats = new[(total_bits + BEAT_WIDTH - 1) / BEAT_WIDTH];
    foreach (beats[b]) beats[b] = '0;

    // Spread each site over the beat it starts in and the next one.
    for (int j = 0; j < row.size(); j++) begin
      beat = (SITE_WIDTH * j) / BEAT_WIDTH;
      offset = (SITE_WIDTH * j) % BEAT_WIDTH;
      shifted = 512'(row[j]) << offset;
      beats[beat] |= shifted[255:0];
      if (beat + 1 < beats.size()) beats[beat + 1] |= shifted[511:256];
    end

    if (beats.size() == 0) last_beat_bytes = 0;
    else last_beat_bytes = (total_bits + 7) / 8 - BEAT_BYTES * (beats.size() - 1);
  endfunction

  function automatic void unpack_row(input logic [255:0] beats[], input int sites,
                                     output site_t row[]);
    logic [511:0] window;
    int beat;
    int offset;

    row = new[sites > 0 ? sites : 0];
    if (beats.size() * BEAT_WIDTH < SITE_WIDTH * row.size()) begin
      $error("unpack_row: %0d beats cannot hold %0d sites", beats.size(), sites);
      return;
    end

    for (int j = 0; j < row.size(); j++) begin
      beat = (SITE_WIDTH * j) / BEAT_WIDTH;
      offset = (SITE_WIDTH * j) % BEAT_WIDTH;
      window = {(beat + 1 < beats.size()) ? beats[beat + 1] : 256'b0, beats[beat]};
      row[j] = window[offset +: SITE_WIDTH];
    end
  endfunction

endpackage
