// Collide tile testbench

module collide_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lbm_reference_pkg::*;
  import lbm_bench_pkg::*;
  import collide_tile_bench_pkg::*;

  localparam int MAX_ERRORS = 10;
  localparam int BUS_BITS = 265;
  localparam int MACROS = 3;
  localparam int RESET_CYCLES = 16;
  localparam int FLUSH_ROWS = 2;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic site_in_valid;
  logic [145:0] site_in_data;
  logic [4:0] site_in_mark;
  logic site_out_valid;
  logic [145:0] site_out_data;
  logic [4:0] site_out_mark;
  logic [BUS_BITS-1:0] result_bus_in;
  logic [BUS_BITS-1:0] result_bus_out;
  logic [MACROS-1:0] rowbuf_read_enable;
  logic [MACROS*7-1:0] rowbuf_read_address;
  logic [MACROS*64-1:0] rowbuf_read_data;
  logic [MACROS-1:0] rowbuf_write_enable;
  logic [MACROS*7-1:0] rowbuf_write_address;
  logic [MACROS*64-1:0] rowbuf_write_data;
  logic [11:0] cfg_omega;
  logic [15:0] cfg_rho_in;
  logic [15:0] cfg_ux_in;
  logic [15:0] cfg_uy_in;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  collide_tile dut (
    .site_in_valid(site_in_valid),
    .site_in_data(site_in_data),
    .site_in_mark(site_in_mark),
    .site_out_valid(site_out_valid),
    .site_out_data(site_out_data),
    .site_out_mark(site_out_mark),
    .result_bus_in(result_bus_in),
    .result_bus_out(result_bus_out),
    .rowbuf_read_enable(rowbuf_read_enable),
    .rowbuf_read_address(rowbuf_read_address),
    .rowbuf_read_data(rowbuf_read_data),
    .rowbuf_write_enable(rowbuf_write_enable),
    .rowbuf_write_address(rowbuf_write_address),
    .rowbuf_write_data(rowbuf_write_data),
    .cfg_omega(cfg_omega),
    .cfg_rho_in(cfg_rho_in),
    .cfg_ux_in(cfg_ux_in),
    .cfg_uy_in(cfg_uy_in),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Place the three row-buffer macros as the top does, with the data bits
  // that no row-delay word uses tied low at the macro
  bit macro_check = 0;

  for (genvar k = 0; k < MACROS; k++) begin : g_buffer
    localparam int USED_BITS = lbm_pkg::ROWBUF_WORD_USED[k];

    logic [63:0] macro_write_data;

    assign macro_write_data = 64'(rowbuf_write_data[k*64 +: USED_BITS]);

    row_buffer_ram u_buffer (
      .clock(core_clk),
      .check_enable(macro_check),
      .read_enable(rowbuf_read_enable[k]),
      .read_address(rowbuf_read_address[k*7 +: 7]),
      .read_data(rowbuf_read_data[k*64 +: 64]),
      .write_enable(rowbuf_write_enable[k]),
      .write_address(rowbuf_write_address[k*7 +: 7]),
      .write_data(macro_write_data)
    );
  end

  // run settings
  string test_name;
  int seed;
  int core_period_ps;
  int error_count = 0;
  int core_cycle = 0;
  bench_random rng_data;
  bench_random rng_core;

  // stream source
  stream_site_t pending[$];
  stream_site_t driven;
  int gap_percent = 0;
  int bus_change_period = 1;
  int sites_sent = 0;

  // Tile model, as the registers stand in the current cycle. The tile's own
  // reset register is taken as released until the first sample, because
  // nothing is known of it before its first edge.
  tile_model model;
  bit armed = 0;
  bit model_reset_n = 1;
  logic [TILE_LATENCY-1:0] model_valid = '0;
  bit mark_known = 0;
  logic [4:0] mark_held = '0;
  bit data_known = 0;
  site_t data_held = '0;
  logic [BUS_BITS-1:0] bus_before = '0;
  int sites_checked = 0;
  int writes_checked = 0;

  // Reporting

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL: %s [cycle %0d, %t]", message, core_cycle, $realtime);
    $error("%s", message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish(0);
    end
  endtask

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Clock

  // Inputs change on falling edges and outputs are sampled 1 ps before rising
  // edges, so no simulator's ordering within a time step decides a check.
  event core_sample;

  initial begin : core_clock
    real period_ns;
    int high_ps;
    int low_ps;
    core_clk = 1'b0;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = core_period_ps / 2;
    low_ps = core_period_ps - high_ps;
    forever begin
      #((low_ps - 1) * 1ps) -> core_sample;
      #(1ps) core_clk = 1'b1;
      #(high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // Judge each cycle, advance the model, then drive the next cycle's inputs.
  // The drive waits 1 ps after the falling edge, so that a test that acts on
  // that edge is seen in the same cycle.
  initial begin : core_side
    forever begin
      @(core_sample);
      core_cycle++;
      judge();
      advance();
      @(negedge core_clk);
      #(1ps);
      drive();
    end
  end

  // Checks

  task automatic judge();
    check_bus();
    if (!armed) return;
    check_stream();
    check_reads();
    check_writes();
  endtask

  // Compare each bus bit with the input one cycle before, resets included
  task automatic check_bus();
    logic [BUS_BITS-1:0] difference;
    string bits;
    int shown;
    if (core_cycle >= 2 && result_bus_out !== bus_before) begin
      difference = result_bus_out ^ bus_before;
      bits = "";
      shown = 0;
      for (int i = 0; i < BUS_BITS; i++) begin
        if (difference[i] !== 1'b0 && shown < 8) begin
          bits = {bits, $sformatf(" %0d", i)};
          shown++;
        end
      end
      fail($sformatf("result_bus_out is not result_bus_in of one cycle before, in bits%s", bits));
    end
    bus_before = result_bus_in;
  endtask

  task automatic check_stream();
    int index;
    if (site_out_valid !== model_valid[TILE_LATENCY-1]) begin
      fail($sformatf("site_out_valid is %b, %0d cycles after site_in_valid %b",
                     site_out_valid, TILE_LATENCY, model_valid[TILE_LATENCY-1]));
      return;
    end

    // check that the outputs hold between sites and the marks read zero after a reset
    if (site_out_valid !== 1'b1) begin
      if (mark_known && site_out_mark !== mark_held)
        fail($sformatf("site_out_mark is %b between sites, not %b", site_out_mark, mark_held));
      if (data_known && site_out_data !== data_held)
        fail("site_out_data changed between sites");
      return;
    end

    index = model.emitted;
    model.emitted++;
    if (!model.expected_known[index]) begin
      fail($sformatf("output %0d has no row before it in the bench's stream", index));
    end else begin
      if (site_out_mark !== model.expected_mark[index])
        fail($sformatf("output %0d: site_out_mark %b, expected %b", index, site_out_mark,
                       model.expected_mark[index]));
      if (site_out_data !== model.expected_data[index])
        fail($sformatf("output %0d: site_out_data\n  got      %s\n  expected %s", index,
                       site_text(site_out_data), site_text(model.expected_data[index])));
    end
    sites_checked++;
    mark_held = site_out_mark;
    mark_known = 1;
    data_held = site_out_data;
    data_known = 1;
  endtask

  // Expect one read of all three macros in the cycle after each valid site, at
  // the column that the site takes
  task automatic check_reads();
    bit expected;
    expected = model_valid[0];
    if (rowbuf_read_enable !== {MACROS{expected}})
      fail($sformatf("rowbuf_read_enable is %b, expected %b", rowbuf_read_enable,
                     {MACROS{expected}}));
    for (int k = 0; k < MACROS; k++) begin
      if (rowbuf_read_address[k*7 +: 7] !== 7'(model.column))
        fail($sformatf("macro %0d read address %0d, expected column %0d", k,
                       rowbuf_read_address[k*7 +: 7], model.column));
    end
  endtask

  // Expect the write-backs in input order, each to the column that its site read
  task automatic check_writes();
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] care;
    int index;
    if (rowbuf_write_enable === '0) return;
    if (rowbuf_write_enable !== '1) begin
      fail($sformatf("rowbuf_write_enable is %b, not the same for all macros", rowbuf_write_enable));
      return;
    end
    index = model.written;
    if (index >= model.inputs.size() - 1) begin
      fail($sformatf("write-back %0d before the next site has entered", index));
      return;
    end
    model.written++;
    for (int k = 0; k < MACROS; k++) begin
      if (rowbuf_write_address[k*7 +: 7] !== 7'(model.input_column[index]))
        fail($sformatf("write-back %0d: macro %0d address %0d, expected column %0d", index, k,
                       rowbuf_write_address[k*7 +: 7], model.input_column[index]));
    end
    model.write_word(index, word, care);
    if ((rowbuf_write_data & care) !== (word & care))
      fail($sformatf("write-back %0d to column %0d: data %h, expected %h under mask %h", index,
                     model.input_column[index], rowbuf_write_data & care, word & care, care));
    writes_checked++;
  endtask

  // Model

  // Follow the registers through the coming edge. The tile registers its reset
  // pin once and then resets every stage synchronously.
  task automatic advance();
    if (!model_reset_n) begin
      model.reset();
      model_valid = '0;
      mark_held = '0;
      mark_known = 1;
      data_known = 0;
      armed = 1;
    end else begin
      model_valid = {model_valid[TILE_LATENCY-2:0], site_in_valid === 1'b1};
      if (site_in_valid === 1'b1) model.accept(driven);
    end
    model_reset_n = core_rst_n === 1'b1;
    macro_check = armed && model_reset_n;
  endtask

  // Drive

  task automatic drive();
    logic [255:0] junk;
    logic [31:0] high;
    if (core_rst_n === 1'b1 && pending.size() > 0 &&
        !(gap_percent > 0 && rng_core.chance(gap_percent))) begin
      driven = pending.pop_front();
      site_in_valid = 1'b1;
      site_in_data = driven.data;
      site_in_mark = driven.mark;
      sites_sent++;
    end else begin
      junk = rng_core.word256();
      site_in_valid = 1'b0;
      site_in_data = junk[145:0];
      site_in_mark = junk[250:246];
    end
    if (bus_change_period <= 1 || core_cycle % bus_change_period == 0) begin
      high = rng_core.next32();
      junk = rng_core.word256();
      result_bus_in = {high[8:0], junk};
    end
  endtask

  // Sequences

  task automatic apply_reset(int cycles);
    @(negedge core_clk);
    pending.delete();
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
  endtask

  task automatic set_config(lbm_config_t cfg);
    @(negedge core_clk);
    cfg_omega = cfg.omega;
    cfg_rho_in = cfg.rho_in;
    cfg_ux_in = cfg.ux_in;
    cfg_uy_in = cfg.uy_in;
  endtask

  // Queue one run's sites. Call it only while the tile is idle, because it
  // changes the configuration at once.
  task automatic start_run(string name, lbm_config_t cfg, int width, int height, int strips,
                           strip_style_t style, int gaps, int reset_sites = 0, int lead_rows = 0);
    stream_site_t items[$];
    note($sformatf("%s: %0d strips of %0d x %0d, omega %0d, inlet %0d %0d %0d, gaps %0d%%",
                   name, strips, width, height, cfg.omega, $signed(cfg.rho_in),
                   $signed(cfg.ux_in), $signed(cfg.uy_in), gaps));
    set_config(cfg);
    build_run(model, rng_data, cfg, width, height, strips, style, reset_sites, lead_rows,
              FLUSH_ROWS, items);
    gap_percent = gaps;
    foreach (items[i]) pending.push_back(items[i]);
  endtask

  // Wait until every site has been sent and every released site has left,
  // then check that nothing is missing
  task automatic drain(string name);
    while (pending.size() > 0) @(negedge core_clk);
    repeat (TILE_LATENCY + 4) @(negedge core_clk);
    if (model.in_flight() != 1)
      fail($sformatf("%s: %0d released sites still missing", name, model.in_flight() - 1));
    if (model.inputs.size() > 0 && model.inputs.size() - model.written != 1)
      fail($sformatf("%s: %0d of %0d sites written back", name, model.written, model.inputs.size()));
  endtask

  task automatic run_strips(string name, lbm_config_t cfg, int width, int height, int strips,
                            strip_style_t style, int gaps, int reset_sites = 0, int lead_rows = 0);
    start_run(name, cfg, width, height, strips, style, gaps, reset_sites, lead_rows);
    drain(name);
  endtask

  // Send sites until the count is reached, then reset the tile at once
  task automatic reset_after(int sites, int cycles);
    int target;
    target = sites_sent + sites;
    while (sites_sent < target && pending.size() > 0) @(negedge core_clk);
    note($sformatf("core reset after %0d sites, with %0d sites in flight", sites,
                   model.in_flight()));
    apply_reset(cycles);
  endtask

  // Tests

  // Four strips of W = 128 back to back, the activity used for power
  task automatic test_workload();
    lbm_config_t cfg;
    int start_cycle;
    int strip_cycle[$];
    int height;
    int sites;
    real rate;

    height = 8;
    cfg = make_config(3277, 1200, 2400, 0);
    bus_change_period = 4;
    start_cycle = core_cycle;
    start_run("workload", cfg, 128, height, 4, channel_style(128, height, 8), 0);

    // time the strips by their first sites on the east edge
    for (int s = 0; s < 4; s++) begin
      while (model.emitted <= 1 + 128 + s * 128 * height) @(negedge core_clk);
      strip_cycle.push_back(core_cycle);
    end
    drain("workload");

    sites = 2 * 128 * height;
    rate = real'(sites) / real'(strip_cycle[3] - strip_cycle[1]);
    note($sformatf("strips 1 and 2: %0d sites in %0d cycles", sites, strip_cycle[3] - strip_cycle[1]));
    $display("FIGURE site_updates_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    if (rate < 0.999) fail($sformatf("the tile took %0.3f sites a cycle, not one", rate));
  endtask

  // Mixed tags and gaps between the sites, with junk on the idle cycles
  task automatic test_gaps();
    strip_style_t style;
    int width;
    rng_data.reseed(seed * 11 + 1);
    rng_core.reseed(seed * 11 + 2);

    style = scattered_style(3000);
    style.wall_rows = 1;
    width = 17 + rng_data.range(0, 23);
    run_strips("scattered, gaps 30%", make_config(1800 + seed, 300, -400, 250), width, 6, 3, style, 30);

    style = channel_style(40, 5, 8);
    style.halo_percent = 5;
    run_strips("channel, gaps 60%", make_config(2867, -700, 900, 300), 40, 5, 2, style, 60);

    style = scattered_style(12000);
    style.extreme_percent = 10;
    width = 17 + rng_data.range(0, 15);
    run_strips("extremes, gaps 45%", make_config(3500 - seed, 500, -1200, 800), width, 7, 2, style, 45);
  endtask

  // Reach each radix-4 digit of -omega, the rounding ties and the saturation of
  // brackets, equilibria, momenta and the relaxed result
  task automatic test_corners();
    strip_style_t style;
    int width;
    rng_data.reseed(71);

    width = 24;
    style = channel_style(width, 6, 8);
    style.halo_percent = 4;
    run_strips("omega 1365", make_config(1365, 700, 1300, -901), width, 6, 1, style, 0);
    run_strips("omega 2730", make_config(2730, -900, -1500, 1701), width, 6, 1, scattered_style(3000), 10);
    run_strips("omega 1638", make_config(1638, 900, 2500, -1703), width, 6, 1, style, 0);
    run_strips("omega 0", make_config(0, 0, 0, 0), width, 5, 1, scattered_style(6000), 0);
    run_strips("omega 2048", make_config(2048, -300, 100, 77), width, 5, 1, scattered_style(6000), 0);
    run_strips("omega 4095", make_config(4095, 300, -100, -77), width, 5, 1, scattered_style(6000), 0);

    // at rest and density -16384 the axis products are -1820.5 and the diagonal ones -455
    width = 17;
    style = channel_style(width, 3, 8);
    style.inlet_column = -1;
    style.inlet_percent = 100;
    run_strips("inlet ties", make_config(2048, -16384, 0, 0), width, 3, 1, style, 0);

    // each moving bracket just below its limit, then far beyond it
    run_strips("inlet E limit", make_config(2048, -28, 32767, 0), width, 3, 1, style, 0);
    run_strips("inlet N limit", make_config(2048, -28, 0, 32767), width, 3, 1, style, 0);
    run_strips("inlet W limit", make_config(2048, -43, -32768, 0), width, 3, 1, style, 0);
    run_strips("inlet S limit", make_config(2048, -43, 0, -32768), width, 3, 1, style, 0);
    run_strips("inlet NE limit", make_config(2048, 288, 32767, 32767), width, 3, 1, style, 0);
    run_strips("inlet NW limit", make_config(2048, 255, -32768, 32767), width, 3, 1, style, 0);
    run_strips("inlet SW limit", make_config(2048, 222, -32768, -32768), width, 3, 1, style, 0);
    run_strips("inlet SE limit", make_config(2048, 255, 32767, -32768), width, 3, 1, style, 0);
    run_strips("inlet extremes", make_config(1000, 32767, 32767, -32768), width, 3, 1, style, 0);
    run_strips("inlet extremes", make_config(1000, -32768, -32768, 32767), width, 3, 1, style, 0);

    // uniform fluid whose momentum saturates along each diagonal
    style = channel_style(width, 4, 8);
    style.wall_rows = 0;
    style.inlet_column = -1;
    style.obstacle_column = -1;
    style.uniform = 1;
    for (int d = 0; d < 4; d++) begin
      style.uniform_site = diagonal_site(d[0] ? 1 : -1, d[1] ? 1 : -1);
      run_strips($sformatf("diagonal %0d", d), make_config(2500, 0, 0, 0), width, 4, 1, style, 0);
    end

    // relaxation beyond both limits, with omega near 2
    style.uniform_site = uniform_site(-32768, 8000, 8000);
    run_strips("relaxed above the limit", make_config(4095, 0, 0, 0), width, 4, 1, style, 0);
    style.uniform_site = uniform_site(32767, -8000, -8000);
    run_strips("relaxed below the limit", make_config(4095, 0, 0, 0), width, 4, 1, style, 0);

    // random populations at the extremes of the range
    style = scattered_style(32000);
    style.extreme_percent = 40;
    run_strips("extremes", make_config(3000, 1000, -2000, 3000), width, 6, 2, style, 0);
  endtask

  // Reset the tile in every phase of a run, and follow each reset with exact
  // runs. The first runs see what a tile further down the cascade sees.
  task automatic test_resets();
    lbm_config_t cfg;
    strip_style_t style;
    int width;
    rng_data.reseed(23);
    rng_core.reseed(29);
    cfg = make_config(2600, 800, -1100, 500);

    // tile k sees k sites from the reset columns ahead, then k flush rows
    for (int k = 1; k < 8; k++) begin
      width = 17 + 3 * k;
      apply_reset(RESET_CYCLES);
      run_strips($sformatf("as tile %0d", k), cfg, width, 4, 1, channel_style(width, 4, 8),
                 k == 4 ? 40 : 0, k, k);
    end

    // reset in the middle of a strip
    width = 30;
    style = scattered_style(4000);
    style.wall_rows = 1;
    start_run("reset in a strip", cfg, width, 6, 2, style, 20);
    reset_after(width * 4 + 11, RESET_CYCLES);
    run_strips("after a reset in a strip", cfg, width, 6, 1, style, 0);

    // reset during the flush rows, then after the first site of a run
    start_run("reset in the flush", cfg, width, 5, 1, style, 0);
    reset_after(width * 5 + width / 2, RESET_CYCLES);
    start_run("reset after one site", cfg, width, 5, 1, style, 0);
    reset_after(1, RESET_CYCLES);

    // reset with sites in flight and no new one behind them
    start_run("reset with sites in flight", cfg, width, 4, 1, style, 0);
    while (pending.size() > 0) @(negedge core_clk);
    repeat (4) @(negedge core_clk);
    apply_reset(RESET_CYCLES);
    run_strips("after the resets", make_config(1900, -600, 700, -300), width, 6, 2, style, 15);
  endtask

  // Widths at both ends, one-row strips, and a wide run after a narrow one,
  // which reads row-buffer words that the narrow run never wrote
  task automatic test_limits();
    strip_style_t style;
    rng_data.reseed(41);
    rng_core.reseed(43);
    style = scattered_style(5000);

    run_strips("W = 17", make_config(2200, 400, 300, -200), 17, 5, 2, style, 0);
    run_strips("W = 128, H = 1", make_config(2400, -500, 800, 100), 128, 1, 3, style, 0);
    run_strips("W = 64", make_config(2100, 100, -300, 600), 64, 3, 1, style, 10);
    run_strips("W = 128 after W = 64", make_config(1700, -200, 600, -900), 128, 3, 1, style, 0);
    run_strips("W = 17 after W = 128", make_config(3100, 50, 50, 50), 17, 3, 2,
               channel_style(17, 3, 8), 0);
  endtask

  // Main

  initial begin : main
    real watchdog_ns;

    $timeformat(-9, 3, " ns", 12);
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    watchdog_ns = 60000.0;
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) begin end

    rng_data = new(seed);
    rng_core = new(seed + 1000);
    model = new();
    driven.data = '0;
    driven.mark = '0;
    driven.strip = -1;
    driven.site = -1;

    core_rst_n = 1'b0;
    site_in_valid = 1'b0;
    site_in_data = '0;
    site_in_mark = '0;
    result_bus_in = '0;
    cfg_omega = '0;
    cfg_rho_in = '0;
    cfg_ux_in = '0;
    cfg_uy_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $finish(0);
      end
    join_none

    note($sformatf("test %s, seed %0d", test_name, seed));
    apply_reset(RESET_CYCLES);
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "corners": test_corners();
      "resets": test_resets();
      "limits": test_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    apply_reset(RESET_CYCLES);
    repeat (4) @(negedge core_clk);

    note($sformatf("%0d sites and %0d write-backs checked", sites_checked, writes_checked));
    if (sites_checked == 0) fail("no site was checked");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish(0);
  end

endmodule
