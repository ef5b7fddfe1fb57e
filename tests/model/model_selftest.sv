// Reference model self-test

module model_selftest;
  import lbm_reference_pkg::*;

  localparam int EAST = 1;
  localparam int NORTH = 2;
  localparam int NORTH_EAST = 5;
  localparam int SOUTH_WEST = 7;

  typedef longint populations_t[9];

  int passed = 0;
  int failed = 0;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", name);
    end
  endtask

  function automatic longint random_range(longint low, longint high);
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return low + longint'((random_state >> 33) % longint'(high - low + 1));
  endfunction

  function automatic site_t make_site(logic [1:0] tag, populations_t values);
    site_t site;

    site = {tag, 144'b0};
    for (int i = 0; i < 9; i++) site[16 * i +: 16] = 16'(values[i]);
    return site;
  endfunction

  function automatic lbm_config_t make_config(longint omega, longint rho, longint ux, longint uy);
    lbm_config_t cfg;

    cfg.omega = 12'(omega);
    cfg.rho_in = 16'(rho);
    cfg.ux_in = 16'(ux);
    cfg.uy_in = 16'(uy);
    return cfg;
  endfunction

  function automatic bit same_populations(site_t site, populations_t expected);
    for (int i = 0; i < 9; i++) if (population(site[143:0], i) != expected[i]) return 0;
    return 1;
  endfunction

  // Compare element by element. Verilator 5.046 evaluates == on dynamic arrays of
  // elements wider than 64 bits as false, even for equal arrays.
  function automatic bit same_sites(site_t first[], site_t second[]);
    if (first.size() != second.size()) return 0;
    foreach (first[k]) if (first[k] != second[k]) return 0;
    return 1;
  endfunction

  function automatic string show(site_t site);
    string text;

    text = $sformatf("tag %0d:", site[145:144]);
    for (int i = 0; i < 9; i++) text = {text, $sformatf(" %0d", population(site[143:0], i))};
    return text;
  endfunction

  function automatic site_t random_site(longint spread);
    populations_t values;

    for (int i = 0; i < 9; i++) values[i] = random_range(-spread, spread);
    return make_site(SITE_FLUID, values);
  endfunction

  // Build a box of walls filled with one interior site.
  function automatic void fill_box(input int width, input int height, input site_t interior,
                                   output site_t sites[]);
    sites = new[width * height];
    for (int r = 0; r < height; r++)
      for (int x = 0; x < width; x++)
        if (x == 0 || x == width - 1 || r == 0 || r == height - 1)
          sites[r * width + x] = {SITE_WALL, 144'b0};
        else
          sites[r * width + x] = interior;
  endfunction

  function automatic longint fluid_mass(site_t sites[]);
    longint mass;

    mass = 0;
    foreach (sites[k])
      if (sites[k][145:144] == SITE_FLUID)
        for (int i = 0; i < 9; i++) mass += population(sites[k][143:0], i);
    return mass;
  endfunction

  task automatic test_rounding();
    $display("rounding and saturation");
    check(rne(3, 1) == 2, "rne(3, 1)");
    check(rne(1, 1) == 0, "rne(1, 1)");
    check(rne(-3, 1) == -2, "rne(-3, 1)");
    check(rne(-1, 1) == 0, "rne(-1, 1)");
    check(rne(5, 2) == 1, "rne(5, 2)");
    check(rne(6, 2) == 2, "rne(6, 2)");
    check(rne(-6, 2) == -2, "rne(-6, 2)");
    check(rne(-5, 2) == -1, "rne(-5, 2)");
    check(rne(2, 2) == 0, "rne(2, 2)");
    check(rne(-2, 2) == 0, "rne(-2, 2)");
    check(rne(10, 2) == 2, "rne(10, 2)");
    check(rne(14, 2) == 4, "rne(14, 2)");
    check(rne(-7, 2) == -2, "rne(-7, 2)");
    check(rne(64'sh12_3456_8001, 16) == 64'sh12_3457, "rne(0x1234568001, 16)");
    check(rne(64'sh12_3456_7fff, 16) == 64'sh12_3456, "rne(0x1234567fff, 16)");
    check(sat16(32767) == 32767, "sat16(32767)");
    check(sat16(32768) == 32767, "sat16(32768)");
    check(sat16(-32768) == -32768, "sat16(-32768)");
    check(sat16(-32769) == -32768, "sat16(-32769)");
    check(sat16(-5) == -5, "sat16(-5)");
  endtask

  task automatic test_fixed_points();
    longint omegas[5] = '{0, 1, 1024, 2048, 4095};
    lbm_config_t cfg;
    site_t pulled;
    site_t result;
    site_t equilibrium;
    longint dr;
    longint jx;
    longint jy;
    bit all_zero;
    bit unchanged;
    bit at_equilibrium;

    $display("zero populations, omega 0 and omega 2048");
    all_zero = 1;
    foreach (omegas[k]) begin
      cfg = make_config(omegas[k], 0, 0, 0);
      result = collide_site(cfg, SITE_FLUID, 144'b0);
      if (result != {SITE_FLUID, 144'b0}) all_zero = 0;
    end
    check(all_zero, "zero populations stay zero");

    unchanged = 1;
    at_equilibrium = 1;
    for (int trial = 0; trial < 200; trial++) begin
      pulled = random_site(trial < 100 ? 3000 : 32768);
      cfg = make_config(0, 0, 0, 0);
      result = collide_site(cfg, SITE_FLUID, pulled[143:0]);
      if (result != pulled) unchanged = 0;

      dr = 0;
      jx = 0;
      jy = 0;
      for (int i = 0; i < 9; i++) begin
        dr += population(pulled[143:0], i);
        jx += VELOCITY_X[i] * population(pulled[143:0], i);
        jy += VELOCITY_R[i] * population(pulled[143:0], i);
      end
      cfg = make_config(2048, 0, 0, 0);
      equilibrium = equilibrium_site(cfg, SITE_FLUID, sat16(dr), sat16(jx), sat16(jy));
      result = collide_site(cfg, SITE_FLUID, pulled[143:0]);
      if (result != equilibrium) at_equilibrium = 0;
    end
    check(unchanged, "omega 0 leaves pulled populations unchanged");
    check(at_equilibrium, "omega 2048 returns the equilibrium");
  endtask

  task automatic test_equilibrium();
    lbm_config_t cfg;
    site_t site;

    $display("equilibrium of density alone");
    cfg = make_config(2048, 0, 0, 0);
    site = equilibrium_site(cfg, SITE_FLUID, 16384, 0, 0);
    check(same_populations(site, '{7282, 1820, 1820, 1820, 1820, 455, 455, 455, 455}),
          $sformatf("dr 16384: %s", show(site)));
    site = equilibrium_site(cfg, SITE_FLUID, -1000, 0, 0);
    check(same_populations(site, '{-444, -111, -111, -111, -111, -28, -28, -28, -28}),
          $sformatf("dr -1000: %s", show(site)));
    site = equilibrium_site(cfg, SITE_INLET, 0, -1000, 0);
    check(same_populations(site, '{-41, -313, -10, 354, -10, -78, 88, 88, -78}) &&
          site[145:144] == SITE_INLET, $sformatf("jx -1000: %s", show(site)));
  endtask

  task automatic test_hand_collision();
    lbm_config_t cfg;
    site_t pulled;
    site_t result;

    $display("hand-computed collision");
    pulled = make_site(SITE_FLUID, '{1000, 200, 100, 0, 0, 50, 0, 0, 0});
    cfg = make_config(1024, 0, 0, 0);
    result = collide_site(cfg, SITE_FLUID, pulled[143:0]);
    check(same_populations(result, '{798, 217, 150, 34, 50, 61, 14, 2, 23}) &&
          result[145:144] == SITE_FLUID, $sformatf("omega 1024: %s", show(result)));
    cfg = make_config(3072, 0, 0, 0);
    result = collide_site(cfg, SITE_FLUID, pulled[143:0]);
    check(same_populations(result, '{394, 251, 250, 102, 150, 83, 44, 8, 69}),
          $sformatf("omega 3072: %s", show(result)));

    pulled = make_site(SITE_FLUID, '{32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767});
    cfg = make_config(2048, 0, 0, 0);
    result = collide_site(cfg, SITE_FLUID, pulled[143:0]);
    check(same_populations(result, '{14563, 3641, 3641, 3641, 3641, 910, 910, 910, 910}),
          $sformatf("saturated density: %s", show(result)));
  endtask

  task automatic test_uniform_strip();
    localparam int WIDTH = 16;
    localparam int HEIGHT = 8;
    longint cases[4][4] = '{'{1024, 500, 300, -200}, '{2048, -2000, 1500, 800},
                        '{1638, 0, -3000, 0}, '{3000, 4000, 0, 2500}};
    lbm_config_t cfg;
    site_t uniform;
    site_t sites[];
    site_t next[];
    bit interior_ok;
    bit edge_ok;
    longint difference;

    $display("uniform fluid strip at equilibrium");
    foreach (cases[c]) begin
      cfg = make_config(cases[c][0], 0, 0, 0);
      uniform = equilibrium_site(cfg, SITE_FLUID, cases[c][1], cases[c][2], cases[c][3]);
      sites = new[WIDTH * HEIGHT];
      foreach (sites[k]) sites[k] = uniform;
      step_strip(cfg, WIDTH, HEIGHT, sites, next);

      interior_ok = 1;
      edge_ok = 1;
      for (int r = 0; r < HEIGHT; r++)
        for (int x = 0; x < WIDTH; x++)
          if (x == 0 || x == WIDTH - 1 || r == 0 || r == HEIGHT - 1) begin
            if (next[r * WIDTH + x] != halo_site()) edge_ok = 0;
          end else begin
            if (next[r * WIDTH + x][145:144] != SITE_FLUID) interior_ok = 0;
            for (int i = 0; i < 9; i++) begin
              difference = population(next[r * WIDTH + x][143:0], i) - population(uniform[143:0], i);
              if (difference > 1 || difference < -1) interior_ok = 0;
            end
          end
      check(interior_ok, $sformatf("case %0d interior within 1 LSB", c));
      check(edge_ok, $sformatf("case %0d edge becomes halo", c));
    end
  endtask

  task automatic test_streaming();
    localparam int WIDTH = 12;
    localparam int HEIGHT = 12;
    lbm_config_t cfg;
    site_t sites[];
    site_t next[];
    populations_t single;
    bit rest_clear;

    $display("streaming and bounce-back at omega 0");
    cfg = make_config(0, 0, 0, 0);
    fill_box(WIDTH, HEIGHT, {SITE_FLUID, 144'b0}, sites);

    // Place moving populations in the open and against the north-east corner.
    sites[5 * WIDTH + 4][16 * EAST +: 16] = 16'd100;
    sites[5 * WIDTH + 4][16 * NORTH +: 16] = 16'd200;
    sites[5 * WIDTH + 4][16 * NORTH_EAST +: 16] = -16'sd300;
    sites[5 * WIDTH + 4][16 * SOUTH_WEST +: 16] = 16'd400;
    sites[5 * WIDTH + 10][16 * EAST +: 16] = 16'd500;
    sites[10 * WIDTH + 10][16 * NORTH_EAST +: 16] = 16'd600;
    step_strip(cfg, WIDTH, HEIGHT, sites, next);

    single = '{0, 100, 0, 0, 0, 0, 0, 0, 0};
    check(same_populations(next[5 * WIDTH + 5], single), $sformatf("E moves east: %s", show(next[5 * WIDTH + 5])));
    single = '{0, 0, 200, 0, 0, 0, 0, 0, 0};
    check(same_populations(next[6 * WIDTH + 4], single), $sformatf("N moves north: %s", show(next[6 * WIDTH + 4])));
    single = '{0, 0, 0, 0, 0, -300, 0, 0, 0};
    check(same_populations(next[6 * WIDTH + 5], single), $sformatf("NE moves north-east: %s", show(next[6 * WIDTH + 5])));
    single = '{0, 0, 0, 0, 0, 0, 0, 400, 0};
    check(same_populations(next[4 * WIDTH + 3], single), $sformatf("SW moves south-west: %s", show(next[4 * WIDTH + 3])));
    single = '{0, 0, 0, 500, 0, 0, 0, 0, 0};
    check(same_populations(next[5 * WIDTH + 10], single), $sformatf("E returns as W: %s", show(next[5 * WIDTH + 10])));
    single = '{0, 0, 0, 0, 0, 0, 0, 600, 0};
    check(same_populations(next[10 * WIDTH + 10], single), $sformatf("NE returns as SW: %s", show(next[10 * WIDTH + 10])));
    check(same_populations(next[5 * WIDTH + 4], '{0, 0, 0, 0, 0, 0, 0, 0, 0}), "source site empties");
    check(next[0] == {SITE_WALL, 144'b0}, "wall stays wall");

    rest_clear = 1;
    foreach (next[k])
      if (k != 5 * WIDTH + 5 && k != 6 * WIDTH + 4 && k != 6 * WIDTH + 5 && k != 4 * WIDTH + 3 &&
          k != 5 * WIDTH + 10 && k != 10 * WIDTH + 10 && next[k][143:0] != 144'b0)
        rest_clear = 0;
    check(rest_clear, "no other site gains populations");
  endtask

  task automatic test_special_sites();
    localparam int WIDTH = 10;
    localparam int HEIGHT = 10;
    lbm_config_t cfg;
    site_t sites[];
    site_t next[];
    site_t interior;

    $display("inlet, wall and halo sites");
    cfg = make_config(1500, 0, -1000, 0);
    interior = equilibrium_site(cfg, SITE_FLUID, 200, 100, 50);
    fill_box(WIDTH, HEIGHT, interior, sites);
    sites[3 * WIDTH + 3] = random_site(5000);
    sites[3 * WIDTH + 3][145:144] = SITE_INLET;
    sites[6 * WIDTH + 6] = random_site(5000);
    sites[6 * WIDTH + 6][145:144] = SITE_HALO;
    sites[0] = random_site(5000);
    sites[0][145:144] = SITE_WALL;
    step_strip(cfg, WIDTH, HEIGHT, sites, next);

    check(same_populations(next[3 * WIDTH + 3], '{-41, -313, -10, 354, -10, -78, 88, 88, -78}) &&
          next[3 * WIDTH + 3][145:144] == SITE_INLET, $sformatf("inlet: %s", show(next[3 * WIDTH + 3])));
    check(next[6 * WIDTH + 6] == halo_site(), "halo stays halo with zero populations");
    check(next[0] == {SITE_WALL, 144'b0}, "wall outputs zero populations");
    check(next[5 * WIDTH + 5] == halo_site() && next[7 * WIDTH + 7] == halo_site() &&
          next[6 * WIDTH + 5] == halo_site() && next[5 * WIDTH + 7] == halo_site(),
          "fluid next to halo becomes halo");
    check(next[4 * WIDTH + 4][145:144] == SITE_FLUID && next[8 * WIDTH + 8][145:144] == SITE_FLUID,
          "fluid two sites from halo stays fluid");
  endtask

  task automatic test_mass();
    localparam int WIDTH = 20;
    localparam int HEIGHT = 12;
    localparam int STEPS = 8;
    localparam int FLUID_SITES = (WIDTH - 2) * (HEIGHT - 2);
    longint omegas[3] = '{0, 1024, 1900};
    lbm_config_t cfg;
    site_t start_sites[];
    site_t sites[];
    site_t base;
    longint start_mass;
    longint drift;
    longint dr;
    longint jx;
    longint jy;

    $display("mass in a closed box over %0d steps", STEPS);
    cfg = make_config(2048, 0, 0, 0);
    fill_box(WIDTH, HEIGHT, {SITE_FLUID, 144'b0}, start_sites);
    foreach (start_sites[k])
      if (start_sites[k][145:144] == SITE_FLUID) begin
        // Draw one value a statement, so both simulators see the same sequence.
        dr = random_range(-2000, 2000);
        jx = random_range(-1500, 1500);
        jy = random_range(-1500, 1500);
        base = equilibrium_site(cfg, SITE_FLUID, dr, jx, jy);
        for (int i = 0; i < 9; i++)
          start_sites[k][16 * i +: 16] = 16'(population(base[143:0], i) + random_range(-300, 300));
      end
    start_mass = fluid_mass(start_sites);

    foreach (omegas[k]) begin
      cfg = make_config(omegas[k], 0, 0, 0);
      run_strip(cfg, STEPS, WIDTH, HEIGHT, start_sites, sites);
      drift = fluid_mass(sites) - start_mass;
      $display("  omega %0d: mass %0d, drift %0d", omegas[k], start_mass, drift);
      if (omegas[k] == 0) check(drift == 0, "mass exact without collision");
      else check(drift <= 10 * FLUID_SITES * STEPS && drift >= -10 * FLUID_SITES * STEPS,
                 $sformatf("omega %0d mass within rounding", omegas[k]));
    end
  endtask

  task automatic test_erosion();
    localparam int WIDTH = 128;
    localparam int HEIGHT = 12;
    localparam int DEPTH = 8;
    localparam int KEPT = WIDTH - 2 * DEPTH;
    lbm_config_t cfg;
    site_t start_sites[];
    site_t sites[];
    site_t kept[];
    site_t interior;
    bit interior_ok;
    bit walls_ok;
    bit kept_ok;
    bit is_halo;

    $display("halo erosion of a %0d x %0d strip over %0d steps", WIDTH, HEIGHT, DEPTH);
    cfg = make_config(1200, 0, 0, 0);
    interior = equilibrium_site(cfg, SITE_FLUID, 300, 800, -400);
    start_sites = new[WIDTH * HEIGHT];
    foreach (start_sites[k]) start_sites[k] = (k < WIDTH || k >= WIDTH * (HEIGHT - 1)) ? {SITE_WALL, 144'b0} : interior;
    run_strip(cfg, DEPTH, WIDTH, HEIGHT, start_sites, sites);

    interior_ok = 1;
    walls_ok = 1;
    for (int r = 0; r < HEIGHT; r++)
      for (int x = 0; x < WIDTH; x++)
        if (r == 0 || r == HEIGHT - 1) begin
          if (sites[r * WIDTH + x] != {SITE_WALL, 144'b0}) walls_ok = 0;
        end else begin
          is_halo = sites[r * WIDTH + x] == halo_site();
          if (is_halo != (x < DEPTH || x >= WIDTH - DEPTH)) interior_ok = 0;
          if (!is_halo && sites[r * WIDTH + x][145:144] != SITE_FLUID) interior_ok = 0;
        end
    check(interior_ok, "exactly columns 0-7 and 120-127 are halo");
    check(walls_ok, "wall rows stay walls");

    expected_rows(cfg, DEPTH, WIDTH, HEIGHT, start_sites, kept);
    kept_ok = kept.size() == HEIGHT * KEPT;
    if (kept_ok)
      for (int r = 0; r < HEIGHT; r++)
        for (int k = 0; k < KEPT; k++)
          if (kept[r * KEPT + k] != sites[r * WIDTH + DEPTH + k]) kept_ok = 0;
    check(kept_ok, $sformatf("expected rows keep %0d sites a row", KEPT));
  endtask

  task automatic test_packing();
    site_t row[];
    site_t unpacked[];
    logic [255:0] beats[];
    int last_beat_bytes;

    $display("row packing");
    row = new[128];
    foreach (row[j]) begin
      row[j] = random_site(32768);
      row[j][145:144] = 2'(random_range(0, 3));
    end
    pack_row(row, beats, last_beat_bytes);
    check(beats.size() == 73 && last_beat_bytes == 32,
          $sformatf("128 sites: %0d beats, %0d bytes", beats.size(), last_beat_bytes));
    check(beats[0][145:0] == row[0] && beats[0][255:146] == row[1][109:0] && beats[1][35:0] == row[1][145:110],
          "sites 0 and 1 in place");
    check(beats[72][255:110] == row[127], "site 127 ends the row");
    unpack_row(beats, 128, unpacked);
    check(same_sites(unpacked, row), "128-site round trip");

    row = new[112](row);
    pack_row(row, beats, last_beat_bytes);
    check(beats.size() == 64 && last_beat_bytes == 28,
          $sformatf("112 sites: %0d beats, %0d bytes", beats.size(), last_beat_bytes));
    check(beats[63][223:78] == row[111] && beats[63][255:224] == 32'b0,
          "site 111 ends the row and the rest of the beat is zero");
    unpack_row(beats, 112, unpacked);
    check(same_sites(unpacked, row), "112-site round trip");

    row = new[1](row);
    pack_row(row, beats, last_beat_bytes);
    check(beats.size() == 1 && last_beat_bytes == 19 && beats[0] == 256'(row[0]), "1 site");
  endtask

  initial begin
    $display("reference model self-test");
    test_rounding();
    test_fixed_points();
    test_equilibrium();
    test_hand_collision();
    test_uniform_strip();
    test_streaming();
    test_special_sites();
    test_mass();
    test_erosion();
    test_packing();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reference model self-test failed");
    $finish;
  end

endmodule
