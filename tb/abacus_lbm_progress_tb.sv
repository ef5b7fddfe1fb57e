// Run-progress checks inside the top-level testbench

module abacus_lbm_progress_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lbm_bench_pkg::*;

  localparam realtime NEVER_TIME = 1.0e12;
  // Core cycles by which a read of BUSY, DONE or PROGRESS may lag the core
  localparam int AGE_LIMIT_CYCLES = 18;

  abacus_lbm_tb bench ();

  // The core's busy, done and count, each held from its start until the next entry's
  typedef struct {
    realtime start;
    logic busy;
    logic done;
    logic [15:0] strips;
  } held_t;

  held_t history[$];

  // held word on the core side
  logic last_acknowledge;
  bit word_open;
  logic [17:0] word;
  realtime word_loaded;
  int loop_cycles;
  int loop_shortest;
  int loop_longest;
  int loop_count[16];
  int loads;

  // fabric side
  realtime copy_loaded;
  bit fabric_reset_seen;
  bit awaiting_word;
  realtime release_time;
  realtime arrival_time;
  int release_edges;
  int first_word_earliest;
  int first_word_latest;
  int fabric_releases;
  logic last_enable;
  realtime start_decision;
  realtime start_taken;
  realtime floor_time;
  realtime floor_previous;
  logic last_core_reset_n;
  logic last_fabric_reset_n;

  // AHB-Lite transfer in its data phase
  bit phase_valid;
  bit phase_write;
  logic [7:0] phase_address;

  // results
  int reads_checked;
  int reads_hidden;
  int age_largest_ps;
  int core_reset_positions;
  bit [31:0] core_reset_seen;
  int core_resets_in_flight;
  int fabric_resets_requested;
  int fabric_resets_acknowledged;
  int fabric_resets_quiet;
  int refusals;

  function automatic logic [17:0] held_word();
    return {bench.dut.u_run_control.progress_busy, bench.dut.u_run_control.progress_done,
            bench.dut.u_run_control.progress_strips};
  endfunction

  function automatic string word_text(logic [17:0] value);
    return $sformatf("BUSY %b DONE %b count %0d", value[17], value[16], value[15:0]);
  endfunction

  // The values that the core held just before time t
  function automatic logic [17:0] held_before(realtime t);
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].start < t) return {history[i].busy, history[i].done, history[i].strips};
    return 'x;
  endfunction

  // Picoseconds from the end of the latest instant at which the core held the
  // read's values to the decision edge, looking back no further than floor;
  // -1 where it never held them
  function automatic int read_age(logic [7:0] address, logic [31:0] value, realtime decision,
                                  realtime floor);
    realtime finish;
    bit same;
    for (int i = history.size() - 1; i >= 0; i--) begin
      finish = i == history.size() - 1 ? NEVER_TIME : history[i + 1].start;
      if (finish <= floor) break;
      if (history[i].start > decision) continue;
      if (address == REG_STATUS)
        same = value[STATUS_BUSY] === history[i].busy && value[STATUS_DONE] === history[i].done;
      else
        same = value[15:0] === history[i].strips;
      if (same) return finish >= decision ? 0 : int'((decision - finish) * 1000.0);
    end
    return -1;
  endfunction

  // Core side

  initial begin : core_watch
    forever begin
      @(bench.core_sample);
      core_step();
    end
  end

  task automatic core_step();
    held_t now;
    logic acknowledge;
    logic reset_n;

    // start from the first sample after the core reset has acted, since every
    // flop of the handshake may hold anything before it
    acknowledge = bench.dut.u_run_control.progress_acknowledge;
    reset_n = bench.dut.core_reset_n;
    if (!bench.core_armed || history.size() == 0) begin
      last_acknowledge = acknowledge;
      last_core_reset_n = reset_n;
      if (!bench.core_armed) return;
    end
    loop_cycles++;

    // record the core's values. The cycle after the drain still counts as busy,
    // because DONE is set at its end.
    now.start = bench.core_edge_time;
    now.busy = bench.dut.u_run_control.busy || bench.dut.u_run_control.drain_last;
    now.done = bench.dut.u_run_control.done;
    now.strips = bench.dut.u_run_control.strip_count;
    if (history.size() == 0 || {history[$].busy, history[$].done, history[$].strips} !==
        {now.busy, now.done, now.strips})
      history.push_back(now);
    while (history.size() > 2 && history[1].start < now.start - 2000.0) void'(history.pop_front());

    // check each load against the values held before its edge, and the held
    // word against the last load until the fabric side has copied it
    if (!$isunknown(acknowledge) && !$isunknown(last_acknowledge) && acknowledge !== last_acknowledge) begin
      if (word_open && bench.dut.fabric_reset_n === 1'b1)
        bench.fail($sformatf("held word %s replaced by %s before the fabric side copied it", word_text(word),
                             word_text(held_word())));
      if (held_word() !== held_before(bench.core_edge_time))
        bench.fail($sformatf("held word %s loaded at %t, the core held %s", word_text(held_word()),
                             bench.core_edge_time, word_text(held_before(bench.core_edge_time))));
      if (loads > 1 && loop_cycles < loop_shortest) loop_shortest = loop_cycles;
      if (loads > 1 && loop_cycles > loop_longest && loop_cycles < 64) loop_longest = loop_cycles;
      if (loads > 1 && loop_cycles < 16) loop_count[loop_cycles]++;
      loads++;
      loop_cycles = 0;
      word_open = 1;
      word = held_word();
      word_loaded = bench.core_edge_time;
    end else if (word_open && held_word() !== word) begin
      bench.fail($sformatf("held word changed from %s to %s before the fabric side copied it",
                           word_text(word), word_text(held_word())));
      word = held_word();
    end
    last_acknowledge = acknowledge;

    // note where in the handshake loop each core reset lands
    if (reset_n === 1'b0 && last_core_reset_n === 1'b1) begin
      if (loop_cycles < 32) core_reset_seen[loop_cycles] = 1'b1;
      if (word_open) core_resets_in_flight++;
      if (start_taken == NEVER_TIME) begin
        start_taken = bench.core_edge_time;
        floor_previous = floor_time;
        floor_time = bench.core_edge_time;
      end
    end
    last_core_reset_n = reset_n;

    // note the start that the core takes at the coming edge
    if (bench.dut.u_run_control.copy_load === 1'b1) begin
      start_taken = $realtime + 1ps;
      floor_previous = floor_time;
      floor_time = $realtime + 1ps;
      if (bench.refuse_start) refuse();
    end
  endtask

  // Clear the core's copy of STRIPS after the copy edge, which no register
  // write can do, so that the start is refused with CONFIG_ERROR.
  task automatic refuse();
    fork
      begin
        @(negedge bench.core_clk);
        force bench.dut.u_run_control.run_strips = 16'd0;
        wait (bench.dut.u_run_control.busy === 1'b0);
        @(negedge bench.core_clk);
        release bench.dut.u_run_control.run_strips;
        bench.refuse_start = 0;
        refusals++;
      end
    join_none
  endtask

  // Fabric side

  initial begin : fabric_watch
    forever begin
      @(bench.fabric_sample);
      fabric_step();
    end
  end

  task automatic fabric_step();
    bit reset;
    logic enable;
    logic reset_n;

    reset = bench.fabric_rst_n !== 1'b1;
    enable = bench.dut.u_config.control_enable;
    reset_n = bench.dut.fabric_reset_n;
    if (!fabric_reset_seen) begin
      fabric_reset_seen = reset;
      last_enable = enable;
      last_fabric_reset_n = reset_n;
      return;
    end
    release_edges++;
    if (reset) begin
      awaiting_word = 1;
      release_edges = -1;
      if (start_taken == NEVER_TIME) start_taken = $realtime;
    end else if (release_edges == 0) begin
      release_time = $realtime + 1ps;
    end

    // note where in the handshake loop each fabric reset lands
    if (reset_n === 1'b0 && last_fabric_reset_n === 1'b1) begin
      if (bench.dut.u_config.progress_request !== bench.dut.u_run_control.progress_acknowledge)
        fabric_resets_requested++;
      else if (word_open)
        fabric_resets_acknowledged++;
      else
        fabric_resets_quiet++;
    end
    last_fabric_reset_n = reset_n;

    // check the copy taken at the coming edge
    if (bench.dut.u_config.progress_take === 1'b1 && bench.core_armed) begin
      if (word_open && held_word() !== word)
        bench.fail($sformatf("the fabric side copies %s, loaded as %s", word_text(held_word()), word_text(word)));
      copy_loaded = word_loaded;
      word_open = 0;
      if (awaiting_word && !reset && release_edges >= 0 && word_loaded > release_time) begin
        awaiting_word = 0;
        arrival_time = $realtime + 1ps;
        fabric_releases++;
        if (release_edges + 1 < first_word_earliest) first_word_earliest = release_edges + 1;
        if (release_edges + 1 > first_word_latest) first_word_latest = release_edges + 1;
      end
    end

    // note the write that set ENABLE at the last edge. The core may have
    // taken the start already.
    if (enable === 1'b1 && last_enable === 1'b0 && !reset) begin
      start_decision = bench_fabric_edge();
      if (floor_time <= start_decision) start_taken = NEVER_TIME;
    end
    last_enable = enable;

    // check reads of STATUS and PROGRESS that end at the coming edge
    if (phase_valid) begin
      if (reset) begin
        phase_valid = 0;
      end else if (bench.ahb_readyout === 1'b1) begin
        if (bench.ahb_resp === 1'b0 && !phase_write && (phase_address == REG_STATUS ||
                                                       phase_address == REG_PROGRESS))
          check_read(phase_address, bench.ahb_rdata, bench_fabric_edge());
        phase_valid = 0;
      end
    end
    if (!reset && bench.ahb_ready === 1'b1 && bench.ahb_sel === 1'b1 && bench.ahb_trans[1] === 1'b1) begin
      phase_valid = 1;
      phase_write = bench.ahb_write;
      phase_address = bench.ahb_addr;
    end
  endtask

  // The rising fabric_clk edge before this sample
  function automatic realtime bench_fabric_edge();
    return $realtime + 1ps - 2500ps;
  endfunction

  // Each read shows BUSY and DONE, or the count, as the core held them at one
  // instant, no older than the core's last start. Reads from a fabric reset
  // until the first word, and from an ENABLE write until the core takes the
  // start, show BUSY 1, DONE 0 and count 0.
  task automatic check_read(logic [7:0] address, logic [31:0] value, realtime decision);
    bit hidden;
    int age;
    realtime floor;
    if (!bench.core_armed || !bench.fabric_armed) return;
    hidden = awaiting_word || decision <= arrival_time ||
             (start_decision < decision && decision <= start_taken);
    if (hidden) begin
      reads_hidden++;
      if (address == REG_STATUS ? (value[STATUS_BUSY] !== 1'b1 || value[STATUS_DONE] !== 1'b0) : value !== 32'h0)
        bench.fail($sformatf("%s reads %h in a read decided at %t, expected BUSY alone, DONE and count 0",
                             register_name(address), value, decision));
      return;
    end
    floor = floor_time <= decision ? floor_time : floor_previous;
    age = read_age(address, value, decision, floor);
    reads_checked++;
    if (age < 0)
      bench.fail($sformatf("%s reads %h at %t, which the core never held since %t", register_name(address),
                           value, decision, floor));
    else if (age > AGE_LIMIT_CYCLES * bench.core_period_ps)
      bench.fail($sformatf("%s reads %h at %t, which the core last held %0d ps before", register_name(address),
                           value, decision, age));
    if (age > age_largest_ps) age_largest_ps = age;
  endtask

  initial begin : setup
    history.delete();
    last_acknowledge = 'x;
    word_open = 0;
    word = 'x;
    word_loaded = 0;
    loop_cycles = 0;
    loop_shortest = 1000;
    loop_longest = 0;
    foreach (loop_count[i]) loop_count[i] = 0;
    loads = 0;
    copy_loaded = 0;
    fabric_reset_seen = 0;
    awaiting_word = 1;
    release_time = NEVER_TIME;
    arrival_time = 0;
    release_edges = -1;
    first_word_earliest = 1000;
    first_word_latest = 0;
    fabric_releases = 0;
    last_enable = 'x;
    start_decision = NEVER_TIME;
    start_taken = NEVER_TIME;
    floor_time = 0;
    floor_previous = 0;
    last_core_reset_n = 'x;
    last_fabric_reset_n = 'x;
    phase_valid = 0;
    phase_write = 0;
    phase_address = '0;
    reads_checked = 0;
    reads_hidden = 0;
    age_largest_ps = 0;
    core_reset_seen = '0;
    core_resets_in_flight = 0;
    fabric_resets_requested = 0;
    fabric_resets_acknowledged = 0;
    fabric_resets_quiet = 0;
    refusals = 0;
    bench.refuse_start_ready = 1;
  end

  final begin
    $display("progress: %0d reads matched the core's values, %0d read while hidden", reads_checked,
             reads_hidden);
    $display("progress: oldest read %0d ps, %0.1f core cycles, %0.2f fabric cycles", age_largest_ps,
             real'(age_largest_ps) / real'(bench.core_period_ps), real'(age_largest_ps) / 2500.0);
    $display("progress: handshake loop %0d to %0d core cycles over %0d loads", loop_shortest, loop_longest,
             loads);
    for (int i = 0; i < 16; i++)
      if (loop_count[i] > 0) $display("progress: %0d loops of %0d core cycles", loop_count[i], i);
    if (fabric_releases > 0)
      $display("progress: first word after %0d fabric resets shows at R+%0d to R+%0d", fabric_releases,
               first_word_earliest, first_word_latest);
    $display("progress: core resets at loop cycles %b (bit 0 right after a load), %0d with a word in flight",
             core_reset_seen, core_resets_in_flight);
    $display("progress: fabric resets with the request in flight %0d, the acknowledge in flight %0d, neither %0d",
             fabric_resets_requested, fabric_resets_acknowledged, fabric_resets_quiet);
    if (refusals > 0) $display("progress: %0d starts refused with CONFIG_ERROR", refusals);
  end

endmodule
