// Abacus-LBM top-level testbench

module abacus_lbm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lbm_reference_pkg::*;
  import lbm_bench_pkg::*;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int MAX_ERRORS = 10;
  localparam int FABRIC_PERIOD_PS = 2500;
  // Edges after R at which the first word of the core's state can first show,
  // and core cycles by which a read of BUSY, DONE or PROGRESS can lag the core
  localparam int FIRST_WORD_EARLIEST = 6;
  localparam int FIRST_WORD_LATEST = 7;
  localparam int READ_AGE_CYCLES = 18;
  localparam int PHASE_BINS = 12;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic ahb_sel;
  logic [7:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [264:0] result_bus_in;
  logic [264:0] result_bus_out;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  abacus_lbm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .result_bus_in(result_bus_in),
    .result_bus_out(result_bus_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Another slave's wait states pull HREADY low while this slave idles.
  logic other_slave_wait;
  assign ahb_ready = ahb_readyout & ~other_slave_wait;

  // run settings
  string test_name;
  int seed;
  int core_period_ps;
  int depth;
  int error_count;
  bench_random rng_data;
  bench_random rng_core;
  bench_random rng_fabric;

  // clock counters
  int core_cycle;
  int fabric_cycle;

  // core reset tracking
  int core_reset_edges;
  int core_release_edges;
  int core_reset_length;
  bit core_armed;
  bit core_quiet;
  bit core_reset_window;
  bit partners_reset;

  // fabric reset tracking
  int fabric_reset_edges;
  int fabric_release_edges;
  bit fabric_armed;

  // core-side samples, taken just before the rising edge
  logic sample_s_tready;
  logic sample_m_tvalid;
  logic [255:0] sample_m_tdata;
  logic [31:0] sample_m_tkeep;
  logic sample_m_tlast;
  logic [264:0] sample_bus_out;
  logic sample_core_rst_n;
  logic sample_s_tvalid;
  logic sample_s_tlast;
  logic sample_m_tready;
  bit core_accepted;

  // strips of the current run
  strip_plan plan[$];
  int plan_strips;
  bit source_enable;
  int source_gap_percent;
  int source_strip;
  int source_beat;
  int sink_stall_percent;
  bit sink_freeze;
  int out_strip;
  int out_beat;
  bit out_pending;
  logic [255:0] out_held_data;
  logic [31:0] out_held_keep;
  logic out_held_last;
  bit out_row_error;
  logic [255:0] out_row_seen[$];
  bit idle_output_reported;
  bit closed_input_reported;
  int started_strips;
  bit run_open;
  int strip_limit;
  int stop_deadline;
  int restart_strip;
  int restart_gap;
  int last_strip_end_cycle;
  bit bad_tlast_seen;
  realtime bad_tlast_time;
  realtime first_beat_time;
  bit first_beat_seen;
  int strip_first_out_cycle[$];
  int out_sites;
  int out_beats_total;
  int trials_cancelled;
  int trials_started;
  realtime busy_reference_time;
  realtime last_beat_time;
  bit busy_bound_check;
  bit source_gapped;
  int strip_start_cycle[$];
  realtime strip_end_time[$];
  realtime core_edge_time;

  // run progress as the engine holds it
  bit engine_done;
  int engine_strips;
  // The probe sets refuse_start_ready, and refuses the next start when
  // refuse_start is set, because no register value can reach CONFIG_ERROR.
  bit refuse_start_ready;
  bit refuse_start;

  // pass-through bus
  logic [264:0] bus_history[64];
  int bus_check_from;
  int bus_change_period;

  // AHB master
  typedef struct {
    bit select;
    logic [7:0] address;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_wait;
    int expect_response;
    logic [31:0] rdata;
    int cycles;
    logic [15:0] trace;
    int waits;
    int release_edge;
    bit abandoned;
    bit cancel_next;
    realtime decided;
  } ahb_op_t;

  // Procedures that many places call run in server processes of their own, so
  // that each body is compiled once. These hold their requests and results.
  int registers_requests;
  int registers_completions;
  string registers_when;
  int status_requests;
  int status_completions;
  int status_bit;
  bit status_value;
  int status_timeout;
  string status_what;
  int idle_requests;
  int idle_completions;
  int idle_timeout;
  bit idle_check_ready;
  logic [31:0] idle_status;
  int run_requests;
  int run_completions;
  string run_name;
  lbm_config_t run_cfg;
  int run_width;
  int run_height;
  int run_count;
  strip_style_t run_style;
  int run_gaps;
  int run_stalls;
  int watch_requests;
  int watch_completions;
  int watch_pattern;
  bit watch_skip;
  bit watch_normal;
  int watch_strips;
  int watch_base;
  int watch_tail;
  int watch_progress;
  bit watch_done_seen;
  bit watch_idle_seen;
  int watch_reads;

  ahb_op_t ahb_ops[$];
  int ahb_requests;
  int ahb_completions;
  bit ahb_request_now;
  logic [31:0] shadow[REGISTERS];

  // fabric monitor
  typedef enum int {CYCLE_IDLE, CYCLE_WAIT, CYCLE_DECIDED, CYCLE_ERROR_SECOND} ahb_cycle_t;

  logic monitor_readyout;
  logic monitor_resp;
  logic [31:0] monitor_rdata;
  logic monitor_hready;
  logic monitor_sel;
  logic [1:0] monitor_trans;
  logic monitor_write;
  logic monitor_rst_n;
  ahb_cycle_t monitor_cycle;
  bit monitor_second_wait;
  bit monitor_read;

  // Reporting

  task automatic fail(string message);
    error_count++;
    $display("BENCH FAIL: %s [core cycle %0d, fabric cycle %0d, %t]", message, core_cycle,
             fabric_cycle, $realtime);
    $error("%s", message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish(0);
    end
  endtask

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Clocks

  // Inputs change on falling edges and outputs are sampled 1 ps before rising
  // edges, so no simulator's ordering within a time step decides a handshake.
  event core_sample;
  event fabric_sample;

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
      core_edge_time = $realtime;
      #(high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    int phase_ps;
    fabric_clk = 1'b0;
    phase_ps = default_fabric_phase();
    if ($value$plusargs("fabric_phase_ps=%d", phase_ps)) begin end
    #((phase_ps % FABRIC_PERIOD_PS) * 1ps);
    forever begin
      #((FABRIC_PERIOD_PS / 2 - 1) * 1ps) -> fabric_sample;
      #(1ps) fabric_clk = 1'b1;
      #((FABRIC_PERIOD_PS / 2) * 1ps) fabric_clk = 1'b0;
    end
  end

  function automatic string plusarg_test();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  // Split a list of test names at its commas.
  function automatic void split_names(string list, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Each run takes its own fabric phase against the core clock, from its first test.
  function automatic int default_fabric_phase();
    string names[$];
    string name;
    split_names(plusarg_test(), names);
    name = names.size() > 0 ? names[0] : "";
    if (name == "workload") return 0;
    if (name == "stalls") return 377;
    if (name == "tlast") return 811;
    if (name == "core_reset") return 1093;
    if (name == "fabric_reset") return 1601;
    if (name == "resets") return 233;
    if (name == "illegal_config") return 1999;
    if (name == "limits") return 529;
    if (name == "enable") return 907;
    if (name == "boundaries") return 1411;
    if (name == "ahb_reset_release") return 1777;
    if (name == "ahb_reset_wait") return 613;
    if (name == "ahb_reset_error") return 2111;
    if (name == "progress") return 1301;
    if (name == "run_end") return 457;
    if (name == "first_word") return 2203;
    if (name == "restart") return 1709;
    if (name == "handshake_reset") return 743;
    return 0;
  endfunction

  // Core side: source, sink and checks, once per core cycle

  initial begin : core_side
    forever begin
      @(core_sample);
      sample_s_tready = s_axis_tready;
      sample_m_tvalid = m_axis_tvalid;
      sample_m_tdata = m_axis_tdata;
      sample_m_tkeep = m_axis_tkeep;
      sample_m_tlast = m_axis_tlast;
      sample_bus_out = result_bus_out;
      sample_core_rst_n = core_rst_n;
      sample_s_tvalid = s_axis_tvalid;
      sample_s_tlast = s_axis_tlast;
      sample_m_tready = m_axis_tready;
      core_cycle++;
      core_judge();
      @(negedge core_clk);
      drive_source(core_accepted);
      drive_sink();
      drive_bus();
    end
  end

  // Judge the rising edge about to come, from values that are already stable.
  task automatic core_judge();
    bit closed;

    // follow the core reset as the engine sees it at this edge
    if (sample_core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      if (core_reset_edges > 0) core_reset_length = core_reset_edges;
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (core_reset_edges >= 6) core_armed = 1;
    core_quiet = core_reset_edges > 0 && core_reset_edges < 6;
    core_reset_window = core_reset_edges >= 6 || (core_release_edges <= 2 && core_reset_length >= 6);

    core_accepted = 0;
    if (core_armed && !core_quiet) begin
      if ($isunknown(sample_s_tready)) fail("s_axis_tready is unknown");
      if ($isunknown(sample_m_tvalid)) fail("m_axis_tvalid is unknown");
      if (core_reset_window) begin
        if (sample_s_tready !== 1'b0) fail("s_axis_tready is high during the core reset");
        if (sample_m_tvalid !== 1'b0) fail("m_axis_tvalid is high during the core reset");
        out_pending = 0;
      end else begin
        closed = input_closed();
        if (closed && sample_s_tready === 1'b1 && !closed_input_reported) begin
          closed_input_reported = 1;
          fail($sformatf("s_axis_tready is high while the engine must refuse input (strip %0d)",
                         source_strip));
        end
        if (sample_s_tvalid === 1'b1 && sample_s_tready === 1'b1) begin
          core_accepted = 1;
          input_beat_accepted();
        end
        check_output();
      end
      check_bus();
    end else begin
      out_pending = 0;
    end
  endtask

  function automatic bit input_closed();
    if (!run_open) return 1;
    if (source_beat != 0) return 0;
    if (core_cycle <= last_strip_end_cycle + 2) return 0;
    if (source_strip >= strip_limit) return 1;
    if (source_strip < restart_strip && core_cycle > stop_deadline + 2) return 1;
    if (source_strip == restart_strip && core_cycle < last_strip_end_cycle + restart_gap) return 1;
    return 0;
  endfunction

  task automatic input_beat_accepted();
    strip_plan strip;
    bit framing_last;

    if (!run_open || source_strip >= plan.size()) begin
      fail($sformatf("s_axis beat accepted while no run may take input (strip %0d)", source_strip));
      return;
    end
    strip = plan[source_strip];

    // judge the start of a strip
    if (source_beat == 0) begin
      if (source_strip >= strip_limit)
        fail($sformatf("strip %0d accepted beyond the run's %0d strips", source_strip, strip_limit));
      else if (source_strip < restart_strip && core_cycle > stop_deadline)
        fail($sformatf("strip %0d started %0d cycles after the stop decision was due", source_strip,
                       core_cycle - stop_deadline));
      else if (source_strip == restart_strip && core_cycle < last_strip_end_cycle + restart_gap)
        fail($sformatf("strip %0d started %0d cycles after the stopped run's last beat, before its flush",
                       source_strip, core_cycle - last_strip_end_cycle));
      check_strip_rate(strip);
      strip_start_cycle.push_back(core_cycle);
      started_strips++;
      if (!first_beat_seen) begin
        first_beat_seen = 1;
        first_beat_time = $realtime;
      end
    end

    // note a misplaced TLAST, which stops the run at the next strip boundary
    framing_last = (source_beat % strip.in_row_beats) == strip.in_row_beats - 1;
    if (sample_s_tlast !== framing_last && !bad_tlast_seen) begin
      bad_tlast_seen = 1;
      bad_tlast_time = $realtime;
      if (stop_deadline > core_cycle) stop_deadline = core_cycle;
      note($sformatf("misplaced TLAST accepted in strip %0d beat %0d", source_strip, source_beat));
    end

    last_beat_time = $realtime;
    if (last_beat_time > busy_reference_time) busy_reference_time = last_beat_time;
    source_beat++;
    if (source_beat == strip.in_beats()) begin
      source_strip++;
      source_beat = 0;
      last_strip_end_cycle = core_cycle;
    end
  endtask

  // With no gaps and no stalls the engine takes one site per cycle, also across
  // strip boundaries. The first strip is left out while the feeder fills.
  task automatic check_strip_rate(strip_plan strip);
    int previous;
    int limit;
    if (source_strip < 2 || source_strip == restart_strip || source_gapped || !busy_bound_check) return;
    previous = strip_start_cycle[source_strip - 1];
    limit = strip.width * strip.height + 4;
    if (core_cycle - previous > limit)
      fail($sformatf("strip %0d took %0d cycles with no gaps and no stalls, at most %0d expected",
                     source_strip - 1, core_cycle - previous, limit));
  endtask

  task automatic check_output();
    if (out_pending) begin
      if (sample_m_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was accepted");
      else if (sample_m_tdata !== out_held_data || sample_m_tkeep !== out_held_keep ||
               sample_m_tlast !== out_held_last)
        fail("m_axis TDATA, TKEEP or TLAST changed while the beat waited for TREADY");
    end

    if (sample_m_tvalid === 1'b1) begin
      if (out_strip >= started_strips) begin
        if (!idle_output_reported)
          fail($sformatf("m_axis_tvalid is high with no output due (%0d strips started, %0d written)",
                         started_strips, out_strip));
        idle_output_reported = 1;
      end else if (sample_m_tready === 1'b1) begin
        output_beat_accepted();
      end
    end

    out_pending = sample_m_tvalid === 1'b1 && sample_m_tready !== 1'b1;
    out_held_data = sample_m_tdata;
    out_held_keep = sample_m_tkeep;
    out_held_last = sample_m_tlast;
  endtask

  task automatic output_beat_accepted();
    strip_plan strip;
    int row;
    int beat_in_row;
    logic [255:0] expected_data;
    logic [31:0] expected_keep;
    bit expected_last;

    strip = plan[out_strip];
    row = out_beat / strip.out_row_beats;
    beat_in_row = out_beat % strip.out_row_beats;
    expected_data = strip.out_data[out_beat];
    expected_keep = strip.out_keep[out_beat];
    expected_last = strip.out_last[out_beat];

    if (out_beat == 0) strip_first_out_cycle.push_back(core_cycle);
    out_beats_total++;
    if (beat_in_row == 0) begin
      out_row_error = 0;
      out_row_seen.delete();
    end
    out_row_seen.push_back(sample_m_tdata);

    if (sample_m_tdata !== expected_data && !out_row_error) begin
      out_row_error = 1;
      fail($sformatf("strip %0d row %0d beat %0d: TDATA differs from the model\n  seen     %h\n  expected %h",
                     out_strip, row, beat_in_row, sample_m_tdata, expected_data));
    end
    if (sample_m_tkeep !== expected_keep)
      fail($sformatf("strip %0d row %0d beat %0d: TKEEP %h, expected %h", out_strip, row,
                     beat_in_row, sample_m_tkeep, expected_keep));
    if (sample_m_tlast !== expected_last)
      fail($sformatf("strip %0d row %0d beat %0d: TLAST %b, expected %b", out_strip, row,
                     beat_in_row, sample_m_tlast, expected_last));

    if (beat_in_row == strip.out_row_beats - 1) begin
      out_sites += strip.kept_width;
      if (out_row_error) report_row_sites(strip, row);
    end

    out_beat++;
    if (out_beat == strip.out_beats()) begin
      out_strip++;
      out_beat = 0;
      strip_end_time.push_back($realtime + 1ps);
    end
  endtask

  // Print the first differing sites of a row that failed, by column.
  function automatic void report_row_sites(strip_plan strip, int row);
    logic [255:0] beats[];
    site_t seen[];
    int shown;
    beats = new[out_row_seen.size()];
    foreach (out_row_seen[i]) beats[i] = out_row_seen[i];
    unpack_row(beats, strip.kept_width, seen);
    shown = 0;
    for (int k = 0; k < strip.kept_width && shown < 4; k++) begin
      if (seen[k] !== strip.kept[row * strip.kept_width + k]) begin
        $display("  column %0d seen     %s", k + strip.depth, site_text(seen[k]));
        $display("  column %0d expected %s", k + strip.depth,
                 site_text(strip.kept[row * strip.kept_width + k]));
        shown++;
      end
    end
  endfunction

  task automatic check_bus();
    logic [264:0] expected;
    if (depth <= 0 || core_cycle < bus_check_from) return;
    expected = bus_history[(core_cycle - depth - 1) % 64];
    if (sample_bus_out !== expected)
      fail($sformatf("result_bus_out is not result_bus_in of %0d cycles before", depth));
  endtask

  task automatic drive_source(bit accepted);
    strip_plan strip;
    if (partners_reset || !source_enable || source_strip >= plan.size()) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = rng_core.word256();
      s_axis_tlast = rng_core.chance(50);
    end else if (s_axis_tvalid === 1'b1 && !accepted) begin
      // hold the offered beat
    end else if (source_gap_percent > 0 && rng_core.chance(source_gap_percent)) begin
      source_gapped = 1;
      s_axis_tvalid = 1'b0;
      s_axis_tdata = rng_core.word256();
      s_axis_tlast = rng_core.chance(50);
    end else begin
      strip = plan[source_strip];
      s_axis_tvalid = 1'b1;
      s_axis_tdata = strip.in_data[source_beat];
      s_axis_tlast = strip.in_last[source_beat];
    end
  endtask

  // A sink that ever stalls lifts the upper bound on BUSY.
  task automatic drive_sink();
    if (partners_reset) m_axis_tready = 1'b0;
    else if (sink_freeze) m_axis_tready = 1'b0;
    else m_axis_tready = !(sink_stall_percent > 0 && rng_core.chance(sink_stall_percent));
    if (!partners_reset && !m_axis_tready) busy_bound_check = 0;
  endtask

  task automatic drive_bus();
    logic [264:0] value;
    value = result_bus_in;
    if (bus_change_period <= 1 || core_cycle % bus_change_period == 0)
      value = {rng_core.next32(), rng_core.word256()};
    result_bus_in = value;
    bus_history[core_cycle % 64] = value;
    if (sample_core_rst_n !== 1'b1) bus_check_from = NEVER;
    else if (bus_check_from == NEVER) bus_check_from = core_cycle + depth + 8;
  endtask

  // Fabric side: every response cycle of the AHB-Lite slave

  initial begin : fabric_side
    forever begin
      @(fabric_sample);
      monitor_readyout = ahb_readyout;
      monitor_resp = ahb_resp;
      monitor_rdata = ahb_rdata;
      monitor_hready = ahb_ready;
      monitor_sel = ahb_sel;
      monitor_trans = ahb_trans;
      monitor_write = ahb_write;
      monitor_rst_n = fabric_rst_n;
      fabric_cycle++;
      fabric_judge();
      @(negedge fabric_clk);
    end
  end

  // Judge the cycle that ends at the coming edge, then set what the next one
  // must be. The front end takes fabric_rst_n as HRESETn, so it is out of reset
  // at the first edge that samples it high (R), and its outputs are defined
  // from the first edge that samples it low.
  task automatic fabric_judge();
    bit low;
    bit after_low;
    bit release_edge;
    bit read_data_cycle;

    low = monitor_rst_n !== 1'b1;
    after_low = fabric_reset_edges > 0;
    release_edge = !low && after_low;
    if (low) begin
      fabric_reset_edges++;
      fabric_release_edges = 0;
    end else begin
      fabric_reset_edges = 0;
      fabric_release_edges++;
    end

    if (!fabric_armed) begin
      if (low) fabric_armed = 1;
      monitor_cycle = CYCLE_IDLE;
      return;
    end

    // the cycle that ends here
    if ($isunknown(monitor_readyout) || $isunknown(monitor_resp)) begin
      fail("ahb_readyout or ahb_resp is unknown");
    end else begin
      case (monitor_cycle)
        CYCLE_IDLE:
          if ({monitor_readyout, monitor_resp} !== 2'b10 && after_low)
            fail($sformatf("AHB response %b%b during the fabric reset, expected OKAY and ready",
                           monitor_readyout, monitor_resp));
          else if ({monitor_readyout, monitor_resp} !== 2'b10)
            fail($sformatf("AHB response %b%b with no transfer in its data phase, expected OKAY and ready",
                           monitor_readyout, monitor_resp));
        CYCLE_WAIT:
          if ({monitor_readyout, monitor_resp} !== 2'b00)
            fail($sformatf("AHB response %b%b where the transfer must wait", monitor_readyout,
                           monitor_resp));
        CYCLE_DECIDED:
          if ({monitor_readyout, monitor_resp} !== 2'b10 && {monitor_readyout, monitor_resp} !== 2'b01)
            fail($sformatf("AHB response %b%b after the wait state, expected OKAY or the first ERROR cycle",
                           monitor_readyout, monitor_resp));
        CYCLE_ERROR_SECOND:
          if ({monitor_readyout, monitor_resp} !== 2'b11)
            fail($sformatf("AHB response %b%b in the second ERROR cycle", monitor_readyout,
                           monitor_resp));
        default: begin
        end
      endcase
    end
    read_data_cycle = monitor_cycle == CYCLE_DECIDED && monitor_read &&
                      monitor_readyout === 1'b1 && monitor_resp === 1'b0;
    if (!read_data_cycle && monitor_rdata !== '0)
      fail($sformatf("ahb_rdata reads %h outside the last cycle of an accepted read", monitor_rdata));

    // the cycle that starts here
    if (low) begin
      monitor_cycle = CYCLE_IDLE;
      return;
    end
    if (monitor_cycle == CYCLE_WAIT) begin
      monitor_cycle = monitor_second_wait ? CYCLE_WAIT : CYCLE_DECIDED;
      monitor_second_wait = 0;
      return;
    end
    if (monitor_cycle == CYCLE_DECIDED && monitor_readyout === 1'b0 && monitor_resp === 1'b1) begin
      monitor_cycle = CYCLE_ERROR_SECOND;
      return;
    end

    // A transfer sampled at R waits once more, until the registers behind the
    // front end have left their synchronized reset.
    if (monitor_hready === 1'b1 && monitor_sel === 1'b1 && monitor_trans[1] === 1'b1) begin
      monitor_cycle = CYCLE_WAIT;
      monitor_second_wait = release_edge;
      monitor_read = monitor_write !== 1'b1;
    end else begin
      monitor_cycle = CYCLE_IDLE;
    end
  endtask

  // AHB-Lite master

  function automatic void ahb_add(bit select, logic [7:0] address, logic [1:0] trans, bit write,
                                  logic [2:0] size, logic [31:0] wdata, int expect_response,
                                  int other_wait = 0);
    ahb_op_t op;
    op.select = select;
    op.address = address;
    op.trans = trans;
    op.write = write;
    op.size = size;
    op.wdata = wdata;
    op.other_wait = other_wait;
    op.expect_response = expect_response;
    op.rdata = 'x;
    op.cycles = 0;
    op.trace = '0;
    op.waits = 0;
    op.release_edge = 0;
    op.abandoned = 0;
    op.cancel_next = 0;
    op.decided = 0;
    ahb_ops.push_back(op);
  endfunction

  function automatic void ahb_add_write(logic [7:0] address, logic [31:0] data, int expect_response);
    ahb_add(1, address, TRANS_NONSEQ, 1, SIZE_WORD, data, expect_response);
  endfunction

  function automatic void ahb_add_read(logic [7:0] address, int expect_response);
    ahb_add(1, address, TRANS_NONSEQ, 0, SIZE_WORD, rng_fabric.next32(), expect_response);
  endfunction

  task automatic ahb_drive_address(int index);
    ahb_sel = ahb_ops[index].select;
    ahb_addr = ahb_ops[index].address;
    ahb_trans = ahb_ops[index].trans;
    ahb_write = ahb_ops[index].write;
    ahb_size = ahb_ops[index].size;
  endtask

  // An idle bus carries junk address and control, sometimes with HSEL high.
  task automatic ahb_drive_idle();
    ahb_sel = rng_fabric.chance(50);
    ahb_addr = 8'(rng_fabric.next32());
    ahb_trans = rng_fabric.chance(50) ? TRANS_IDLE : TRANS_BUSY;
    ahb_write = rng_fabric.chance(50);
    ahb_size = 3'(rng_fabric.next32());
  endtask

  // The master runs as one process that serves requests, so that its body is
  // compiled once rather than at every call site. With now set, the caller
  // stands on a falling edge and the first address phase starts at once.
  task automatic ahb_execute(bit now = 0);
    if (ahb_ops.size() == 0) return;
    if (ahb_requests != ahb_completions) fail("bench error: two callers share the AHB master");
    ahb_request_now = now;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  initial begin : ahb_master
    #(1ps);
    forever begin
      wait (ahb_requests != ahb_completions);
      ahb_serve(ahb_request_now);
      ahb_completions++;
    end
  end

  // Give up every transfer from index first on, as a master in reset does.
  task automatic ahb_abandon(int first);
    for (int i = first; i < ahb_ops.size(); i++) begin
      ahb_ops[i].abandoned = 1;
      ahb_judge(i);
    end
    other_slave_wait = 1'b0;
    ahb_drive_idle();
  endtask

  // The data phase of a transfer lasts until HREADY is seen high, with any
  // number of wait states. HWDATA is held through it.
  task automatic ahb_serve(bit now);
    ahb_op_t op;
    ahb_op_t idle_op;
    int address_index;
    int data_index;
    int waits_left;
    logic ready_sample;
    logic resp_sample;
    logic hready_sample;
    logic reset_sample;
    logic [31:0] rdata_sample;
    realtime sample_time;

    if (!now) @(negedge fabric_clk);
    if (fabric_rst_n !== 1'b1) begin
      ahb_abandon(0);
      return;
    end
    ahb_drive_address(0);
    address_index = 0;
    data_index = -1;
    waits_left = 0;
    forever begin
      @(fabric_sample);
      ready_sample = ahb_readyout;
      resp_sample = ahb_resp;
      rdata_sample = ahb_rdata;
      hready_sample = ahb_ready;
      reset_sample = fabric_rst_n;
      sample_time = $realtime;
      @(negedge fabric_clk);

      // record the response of the transfer in its data phase
      if (data_index >= 0) begin
        op = ahb_ops[data_index];
        if (op.cycles < 8) op.trace[2 * op.cycles +: 2] = {ready_sample, resp_sample};
        op.cycles++;
        if (op.decided == 0 && {ready_sample, resp_sample} !== 2'b00)
          op.decided = sample_time + 1ps - FABRIC_PERIOD_PS * 1ps;
        if (ready_sample === 1'b1) op.rdata = rdata_sample;
        ahb_ops[data_index] = op;
      end
      if (waits_left > 0) begin
        waits_left--;
        if (waits_left == 0) other_slave_wait = 1'b0;
      end

      // A transfer ends at an edge where HREADY is high, also the one that
      // samples the reset. One still waiting there is given up, and the
      // address phase on the bus is not sampled.
      if (reset_sample !== 1'b1) begin
        if (data_index >= 0) begin
          if (hready_sample !== 1'b1) ahb_ops[data_index].abandoned = 1;
          ahb_judge(data_index);
        end
        ahb_abandon(address_index);
        break;
      end

      if (hready_sample === 1'b1) begin
        if (data_index >= 0) ahb_judge(data_index);
        if (address_index < ahb_ops.size()) begin
          data_index = address_index;
          address_index++;
          ahb_ops[data_index].release_edge = fabric_release_edges;
          ahb_wdata = ahb_ops[data_index].wdata;
          if (!ahb_ops[data_index].select && ahb_ops[data_index].trans[1] &&
              ahb_ops[data_index].other_wait > 0) begin
            other_slave_wait = 1'b1;
            waits_left = ahb_ops[data_index].other_wait;
          end
          if (address_index < ahb_ops.size()) ahb_drive_address(address_index);
          else ahb_drive_idle();
        end else begin
          ahb_wdata = rng_fabric.next32();
          break;
        end
      end else if (data_index >= 0 && ahb_ops[data_index].cycles > 8) begin
        fail($sformatf("AHB transfer to %s did not complete",
                       register_name(ahb_ops[data_index].address)));
        other_slave_wait = 1'b0;
        ahb_drive_idle();
        break;
      end else if (data_index >= 0 && ahb_ops[data_index].cancel_next && ready_sample === 1'b0 &&
                   resp_sample === 1'b1 && address_index < ahb_ops.size()) begin
        // Turn the waiting address phase into IDLE after the first ERROR
        // cycle, and issue it once the response has ended.
        idle_op = ahb_ops[address_index];
        idle_op.trans = TRANS_IDLE;
        idle_op.expect_response = EXPECT_OKAY;
        idle_op.cancel_next = 0;
        ahb_ops.insert(address_index, idle_op);
        ahb_drive_address(address_index);
      end
    end
  endtask

  function automatic string transfer_kind(bit write);
    string kind;
    if (write) kind = "write to";
    else kind = "read of";
    return kind;
  endfunction

  // HREADYOUT and HRESP of each data-phase cycle, in order
  function automatic string trace_text(ahb_op_t op);
    string text;
    text = "";
    for (int c = 0; c < op.cycles && c < 8; c++) begin
      if (c > 0) text = {text, " "};
      text = {text, $sformatf("%b", op.trace[2 * c +: 2])};
    end
    return text;
  endfunction

  task automatic ahb_judge(int index);
    ahb_op_t op;
    bit okay;
    bit error;
    int waits;
    string what;
    op = ahb_ops[index];
    what = $sformatf("%s %s (size %0d, HTRANS %0d, HSEL %0d)", transfer_kind(op.write),
                     register_name(op.address), op.size, op.trans, op.select);
    waits = 0;
    while (waits < op.cycles && waits < 8 && op.trace[2 * waits +: 2] === 2'b00) waits++;
    ahb_ops[index].waits = waits;

    // another slave's transfer, or no transfer: this slave stays ready with OKAY
    if (!op.select || !op.trans[1]) begin
      for (int c = 0; c < op.cycles && c < 8; c++)
        if (op.trace[2 * c +: 2] !== 2'b10)
          fail($sformatf("%s: this slave answered in cycle %0d", what, c));
      return;
    end

    if (op.expect_response == EXPECT_NOTHING) return;
    if (op.abandoned) begin
      if (op.expect_response != EXPECT_ANY && op.expect_response != EXPECT_ABANDONED)
        fail($sformatf("%s: cut by the fabric reset after %0d cycles (%s)", what, op.cycles,
                       trace_text(op)));
      return;
    end
    okay = op.cycles == waits + 1 && op.trace[2 * waits +: 2] === 2'b10;
    error = op.cycles == waits + 2 && op.trace[2 * waits +: 2] === 2'b01 &&
            op.trace[2 * waits + 2 +: 2] === 2'b11;
    case (op.expect_response)
      EXPECT_OKAY:
        if (!okay) fail($sformatf("%s: expected OKAY, seen %0d cycles (%s)", what, op.cycles,
                                  trace_text(op)));
      EXPECT_ERROR:
        if (!error) fail($sformatf("%s: expected the two-cycle ERROR, seen %0d cycles (%s)", what,
                                   op.cycles, trace_text(op)));
      EXPECT_ABANDONED:
        fail($sformatf("%s: completed in %0d cycles (%s), although the fabric reset came first",
                       what, op.cycles, trace_text(op)));
      default:
        if (!okay && !error) fail($sformatf("%s: neither OKAY nor the two-cycle ERROR, seen %0d cycles (%s)",
                                            what, op.cycles, trace_text(op)));
    endcase
    if (!op.write && okay && op.expect_response == EXPECT_OKAY && $isunknown(op.rdata))
      fail($sformatf("%s: read data is unknown", what));
  endtask

  // Register access

  function automatic void shadow_update(logic [7:0] address, logic [31:0] data);
    if (address <= REG_STRIPS && address != REG_STATUS && address[1:0] == 2'b00)
      shadow[address / 4] = data & register_mask(address);
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data, int expect_response);
    ahb_ops.delete();
    ahb_add_write(address, data, expect_response);
    ahb_execute();
    if (expect_response == EXPECT_OKAY) shadow_update(address, data);
  endtask

  task automatic reg_read(logic [7:0] address, int expect_response, output logic [31:0] data);
    ahb_ops.delete();
    ahb_add_read(address, expect_response);
    ahb_execute();
    data = ahb_ops[0].rdata;
  endtask

  task automatic check_registers(string when);
    registers_when = when;
    registers_requests++;
    wait (registers_completions == registers_requests);
  endtask

  initial begin : registers_server
    #(1ps);
    forever begin
      wait (registers_requests != registers_completions);
      check_registers_now(registers_when);
      registers_completions++;
    end
  end

  task automatic check_registers_now(string when);
    logic [31:0] value;
    ahb_ops.delete();
    for (int i = 0; i < REGISTERS; i++)
      if (i != REG_STATUS / 4) ahb_add_read(8'(4 * i), EXPECT_OKAY);
    ahb_execute();
    foreach (ahb_ops[i]) begin
      value = ahb_ops[i].address == REG_DEPTH ? 32'(depth) : shadow[ahb_ops[i].address / 4];
      if (ahb_ops[i].rdata !== value)
        fail($sformatf("%s: %s reads %h, expected %h", when, register_name(ahb_ops[i].address),
                       ahb_ops[i].rdata, value));
    end
  endtask

  function automatic void shadow_reset();
    for (int i = 0; i < REGISTERS; i++) shadow[i] = register_reset(8'(4 * i), depth);
  endfunction

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, EXPECT_OKAY, status);
    if (status[31:5] !== '0) fail($sformatf("STATUS reads %h, with bits above DONE set", status));
  endtask

  // Poll STATUS until a bit takes a value.
  task automatic wait_status(int bit_index, bit value, int timeout_cycles, string what);
    status_bit = bit_index;
    status_value = value;
    status_timeout = timeout_cycles;
    status_what = what;
    status_requests++;
    wait (status_completions == status_requests);
  endtask

  initial begin : status_server
    #(1ps);
    forever begin
      wait (status_requests != status_completions);
      wait_status_now(status_bit, status_value, status_timeout, status_what);
      status_completions++;
    end
  end

  task automatic wait_status_now(int bit_index, bit value, int timeout_cycles, string what);
    logic [31:0] status;
    int start;
    start = fabric_cycle;
    forever begin
      read_status(status);
      if (status[bit_index] === value) break;
      if (fabric_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS %h after %0d fabric cycles", what, status, fabric_cycle - start));
        break;
      end
      repeat (3) @(negedge fabric_clk);
    end
  endtask

  task automatic wait_ready();
    wait_status(STATUS_READY, 1'b1, 400, "READY did not rise");
  endtask

  // Poll until BUSY falls, judging the other STATUS bits as the run goes.
  task automatic wait_idle(int timeout_cycles, bit check_ready, output logic [31:0] status);
    idle_timeout = timeout_cycles;
    idle_check_ready = check_ready;
    idle_requests++;
    wait (idle_completions == idle_requests);
    status = idle_status;
  endtask

  initial begin : idle_server
    #(1ps);
    forever begin
      wait (idle_requests != idle_completions);
      wait_idle_now(idle_timeout, idle_check_ready, idle_status);
      idle_completions++;
    end
  end

  task automatic wait_idle_now(int timeout_cycles, bit check_ready, output logic [31:0] status);
    int start;
    realtime asked;
    start = fabric_cycle;
    forever begin
      asked = $realtime;
      read_status(status);
      if (check_ready && status[STATUS_READY] !== 1'b1)
        fail($sformatf("READY reads 0 during a run (STATUS %h)", status));
      if (status[STATUS_CONFIG_ERROR] !== 1'b0)
        fail($sformatf("CONFIG_ERROR is set for a valid configuration (STATUS %h)", status));
      if (bad_tlast_seen && asked > bad_tlast_time + 40.0 && status[STATUS_FRAME_ERROR] !== 1'b1)
        fail($sformatf("FRAME_ERROR is clear %t after a misplaced TLAST", asked - bad_tlast_time));
      if (!bad_tlast_seen && first_beat_seen && asked > first_beat_time + 40.0 &&
          status[STATUS_FRAME_ERROR] !== 1'b0)
        fail($sformatf("FRAME_ERROR is set with every TLAST in place (STATUS %h)", status));
      if (status[STATUS_BUSY] === 1'b0) begin
        check_busy_time(asked);
        break;
      end
      if (fabric_cycle - start > timeout_cycles) begin
        fail($sformatf("BUSY stayed high for %0d fabric cycles", fabric_cycle - start));
        break;
      end
      repeat (4) @(negedge fabric_clk);
    end
  endtask

  // The flush rows take at least (N+1)W cycles after the last beat, and with the
  // sink always ready the engine has no reason to stay busy much longer.
  task automatic check_busy_time(realtime asked);
    real period_ns;
    real since_last;
    real since_reference;
    int width;
    int upper;
    if (plan.size() == 0) return;
    width = plan[0].width;
    period_ns = real'(core_period_ps) / 1000.0;
    since_last = (asked - last_beat_time) / period_ns;
    since_reference = (asked - busy_reference_time) / period_ns;
    if (started_strips > 0 && since_last < real'((depth + 1) * width))
      fail($sformatf("BUSY read 0 %0.0f cycles after the last input beat, before %0d flush sites could pass",
                     since_last, (depth + 1) * width));
    upper = (depth + 1) * width + 16 * depth + 200;
    if (busy_bound_check && since_reference > real'(upper))
      fail($sformatf("BUSY stayed high %0.0f cycles after the last input beat with the sink ready, bound %0d",
                     since_reference, upper));
  endtask

  // Run progress

  // Stand on a falling fabric_clk edge whose next rising edge comes in slice
  // bin of PHASE_BINS equal slices of the core period.
  task automatic wait_phase(int bin);
    int phase_ps;
    for (int tries = 0; tries < 4000; tries++) begin
      @(negedge fabric_clk);
      phase_ps = int'(($realtime - core_edge_time) * 1000.0) + FABRIC_PERIOD_PS / 2;
      phase_ps = phase_ps % core_period_ps;
      if (phase_ps * PHASE_BINS / core_period_ps == bin) return;
    end
    fail($sformatf("bench error: no fabric edge in phase slice %0d", bin));
  endtask

  // Strips of this run whose last beat was accepted lag core cycles or more
  // before time t. The core counts a strip one cycle after that beat.
  function automatic int strips_written(realtime t, int lag);
    realtime period;
    int count;
    period = real'(core_period_ps) / 1000.0;
    count = 0;
    foreach (strip_end_time[i])
      if (strip_end_time[i] + lag * period <= t) count++;
    return count;
  endfunction

  function automatic logic [7:0] watch_address(int pattern, int index);
    case (pattern)
      0: return REG_STATUS;
      1: return index % 2 == 0 ? REG_STATUS : REG_PROGRESS;
      2: return index % 2 == 0 ? REG_PROGRESS : REG_STATUS;
      default: return index % 4 == 3 ? REG_STATUS : REG_PROGRESS;
    endcase
  endfunction

  // Set ENABLE and read back to back from B+2 (B+3 with skip) until tail reads
  // after BUSY has read 0: STATUS alone (pattern 0), STATUS and PROGRESS in
  // turn (1 and 2) or PROGRESS three times in four (3). base is the count of
  // strips written before the run, by a run that is still stopping.
  task automatic watch_run(int pattern, bit skip, bit normal, int strips, int base, int tail);
    watch_pattern = pattern;
    watch_skip = skip;
    watch_normal = normal;
    watch_strips = strips;
    watch_base = base;
    watch_tail = tail;
    watch_requests++;
    wait (watch_completions == watch_requests);
  endtask

  initial begin : watch_server
    #(1ps);
    forever begin
      wait (watch_requests != watch_completions);
      watch_run_now(watch_pattern, watch_skip, watch_tail);
      watch_completions++;
    end
  end

  task automatic watch_run_now(int pattern, bit skip, int tail);
    int after_idle;
    int start;
    int limit;
    bit first;
    watch_progress = 0;
    watch_done_seen = 0;
    watch_idle_seen = 0;
    watch_reads = 0;
    after_idle = 0;
    start = fabric_cycle;
    limit = run_timeout(sink_stall_percent) * 2;
    first = 1;
    run_open = 1;
    while (after_idle < tail) begin
      ahb_ops.delete();
      if (first) begin
        ahb_add_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
        if (skip) ahb_add(0, REG_CONTROL, TRANS_NONSEQ, 0, SIZE_WORD, 32'h0, EXPECT_OKAY);
      end
      for (int i = 0; i < 16; i++) ahb_add_read(watch_address(pattern, watch_reads + i), EXPECT_OKAY);
      ahb_execute(!first);
      if (first) begin
        shadow[0] = 32'h1;
        busy_reference_time = $realtime;
        engine_done = 0;
        engine_strips = 0;
      end
      first = 0;
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].write || !ahb_ops[i].select) continue;
        watch_read(ahb_ops[i]);
        watch_reads++;
        if (watch_idle_seen) after_idle++;
      end
      if (fabric_cycle - start > limit) begin
        fail($sformatf("BUSY stayed high for %0d fabric cycles of back-to-back reads", fabric_cycle - start));
        break;
      end
    end
  endtask

  // One read of a watched run. PROGRESS may lag the strips written by at most
  // READ_AGE_CYCLES, and the strips are long enough that no read can skip a count.
  task automatic watch_read(ahb_op_t op);
    logic [31:0] value;
    int written;
    int settled;
    value = op.rdata;
    written = strips_written(op.decided, 0) - watch_base;
    settled = strips_written(op.decided, READ_AGE_CYCLES + 1) - watch_base;
    if (written < 0) written = 0;
    if (settled < 0) settled = 0;

    if (op.address == REG_STATUS) begin
      if ($isunknown(value) || value[31:5] !== '0) begin
        fail($sformatf("STATUS reads %h in a watched run", value));
        return;
      end
      if (value[STATUS_DONE]) begin
        if (!watch_normal)
          fail($sformatf("DONE reads 1 in a run that must leave it clear (STATUS %h)", value));
        else if (written < watch_strips)
          fail($sformatf("DONE reads 1 with %0d of %0d strips written (STATUS %h)", written, watch_strips,
                         value));
        if (value[STATUS_BUSY]) fail($sformatf("BUSY and DONE both read 1 (STATUS %h)", value));
        watch_done_seen = 1;
      end else if (watch_done_seen) begin
        fail($sformatf("DONE fell after it had read 1 (STATUS %h)", value));
      end
      if (!value[STATUS_BUSY]) begin
        if (watch_normal && !value[STATUS_DONE])
          fail($sformatf("BUSY and DONE both read 0 after a normal end (STATUS %h)", value));
        watch_idle_seen = 1;
      end else if (watch_idle_seen) begin
        fail($sformatf("BUSY reads 1 again after it had read 0 (STATUS %h)", value));
      end
      return;
    end

    if ($isunknown(value) || value[31:16] !== '0)
      fail($sformatf("PROGRESS reads %h in a watched run", value));
    else if (int'(value) < watch_progress)
      fail($sformatf("PROGRESS fell from %0d to %0d", watch_progress, value));
    else if (int'(value) > watch_progress + 1)
      fail($sformatf("PROGRESS went from %0d to %0d, skipping a strip", watch_progress, value));
    else if (int'(value) > written)
      fail($sformatf("PROGRESS reads %0d with %0d strips written", value, written));
    else if (int'(value) < settled)
      fail($sformatf("PROGRESS reads %0d, %0d strips were written %0d core cycles before the read",
                     value, settled, READ_AGE_CYCLES + 1));
    if (watch_done_seen && value !== 32'(watch_strips))
      fail($sformatf("PROGRESS reads %0d after DONE, expected STRIPS %0d", value, watch_strips));
    if (!$isunknown(value)) watch_progress = int'(value);
  endtask

  // Runs

  task automatic plan_new();
    plan.delete();
    plan_strips = 0;
    source_strip = 0;
    source_beat = 0;
    out_strip = 0;
    out_beat = 0;
    out_sites = 0;
    started_strips = 0;
    strip_limit = 0;
    stop_deadline = NEVER;
    restart_strip = NEVER;
    restart_gap = 0;
    last_strip_end_cycle = -NEVER;
    bad_tlast_seen = 0;
    first_beat_seen = 0;
    idle_output_reported = 0;
    closed_input_reported = 0;
    strip_first_out_cycle.delete();
    busy_reference_time = $realtime;
    last_beat_time = 0;
    busy_bound_check = 1;
    source_gapped = 0;
    strip_start_cycle.delete();
    strip_end_time.delete();
  endtask

  task automatic plan_add(lbm_config_t cfg, int width, int height, int strips, strip_style_t style);
    site_t sites[];
    strip_plan strip;
    for (int s = 0; s < strips; s++) begin
      make_strip(rng_data, style, width, height, sites);
      strip = new(plan_strips, cfg, depth, width, height, sites);
      plan.push_back(strip);
      plan_strips++;
    end
  endtask

  // Move a strip's TLAST: set it on a beat inside a row, or take it off a row's last beat.
  function automatic void plan_flip_tlast(int strip, int row, int beat);
    int index;
    index = row * plan[strip].in_row_beats + beat;
    plan[strip].in_last[index] = !plan[strip].in_last[index];
  endfunction

  function automatic int run_timeout(int stall_percent);
    longint sites;
    int width;
    sites = 0;
    width = 0;
    foreach (plan[i]) begin
      sites += plan[i].width * plan[i].height;
      width = plan[i].width;
    end
    sites += longint'(depth + 2) * width;
    if (stall_percent > 0) sites = sites * 100 / (100 - stall_percent);
    return int'((sites * 2 + 3000) * 943 / 2500);
  endfunction

  task automatic program_run(lbm_config_t cfg, int width, int height, int strips);
    ahb_ops.delete();
    ahb_add_write(REG_OMEGA, 32'(cfg.omega), EXPECT_OKAY);
    ahb_add_write(REG_RHO_IN, 32'(cfg.rho_in), EXPECT_OKAY);
    ahb_add_write(REG_UX_IN, 32'(cfg.ux_in), EXPECT_OKAY);
    ahb_add_write(REG_UY_IN, 32'(cfg.uy_in), EXPECT_OKAY);
    ahb_add_write(REG_WIDTH, 32'(width), EXPECT_OKAY);
    ahb_add_write(REG_ROWS, 32'(height), EXPECT_OKAY);
    ahb_add_write(REG_STRIPS, 32'(strips), EXPECT_OKAY);
    ahb_execute();
    foreach (ahb_ops[i]) shadow_update(ahb_ops[i].address, ahb_ops[i].wdata);
  endtask

  // Set ENABLE and read STATUS in the very next transfer: BUSY must already
  // read 1, and neither DONE nor PROGRESS may show the last run.
  task automatic start_run(bit offer_input = 1);
    logic [31:0] status;
    run_open = 1;
    source_enable = offer_input;
    ahb_ops.delete();
    ahb_add_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_add_read(REG_PROGRESS, EXPECT_OKAY);
    ahb_execute();
    shadow[0] = 32'h1;
    busy_reference_time = $realtime;
    engine_done = 0;
    engine_strips = 0;
    status = ahb_ops[1].rdata;
    if (status[STATUS_BUSY] !== 1'b1)
      fail($sformatf("BUSY reads 0 in the read right behind the ENABLE write (STATUS %h)", status));
    if (status[STATUS_READY] !== 1'b1)
      fail($sformatf("READY reads 0 at the start of a run (STATUS %h)", status));
    if (status[STATUS_DONE] !== 1'b0)
      fail($sformatf("DONE reads 1 in the read right behind the ENABLE write (STATUS %h)", status));
    if (ahb_ops[2].rdata !== 32'h0)
      fail($sformatf("PROGRESS reads %h in the second read behind the ENABLE write, expected 0",
                     ahb_ops[2].rdata));
  endtask

  task automatic clear_enable();
    reg_write(REG_CONTROL, 32'h0, EXPECT_OKAY);
  endtask

  // After BUSY has fallen: whole strips only, every output beat in, no beat more.
  task automatic finish_run(int expected_low, int expected_high, int settle = 40);
    int saved_stall;
    if (started_strips < expected_low || started_strips > expected_high)
      fail($sformatf("%0d strips were taken, expected %0d to %0d", started_strips, expected_low,
                     expected_high));
    if (source_beat != 0)
      fail($sformatf("strip %0d was cut after %0d of its %0d beats", source_strip, source_beat,
                     plan[source_strip].in_beats()));
    if (out_strip != started_strips || out_beat != 0)
      fail($sformatf("BUSY fell with %0d strips written and %0d beats of the next, %0d were taken",
                     out_strip, out_beat, started_strips));
    run_open = 0;
    saved_stall = sink_stall_percent;
    sink_stall_percent = 0;
    sink_freeze = 0;
    repeat (settle) @(negedge core_clk);
    source_enable = 0;
    sink_stall_percent = saved_stall;
    if (settle > 0) repeat (2) @(negedge core_clk);
    note($sformatf("run done: %0d strips, %0d sites written", started_strips, out_sites));
  endtask

  // DONE comes with the word in which BUSY falls, so it is judged in the same read.
  task automatic check_end_status(logic [31:0] status, bit frame_error, bit done);
    logic [31:0] expected;
    expected = 32'h0;
    expected[STATUS_READY] = 1'b1;
    expected[STATUS_FRAME_ERROR] = frame_error;
    expected[STATUS_DONE] = done;
    if (status !== expected)
      fail($sformatf("STATUS reads %h after the run, expected %h", status, expected));
    engine_done = done;
  endtask

  // PROGRESS holds the strips written by the current or last run.
  task automatic check_progress(int strips, string when);
    logic [31:0] value;
    reg_read(REG_PROGRESS, EXPECT_OKAY, value);
    if (value !== 32'(strips))
      fail($sformatf("%s: PROGRESS reads %h, expected %0d", when, value, strips));
    engine_strips = strips;
  endtask

  // A complete run: program, start, wait, judge.
  task automatic run_strips(string name, lbm_config_t cfg, int width, int height, int strips,
                            strip_style_t style, int gap_percent, int stall_percent);
    run_name = name;
    run_cfg = cfg;
    run_width = width;
    run_height = height;
    run_count = strips;
    run_style = style;
    run_gaps = gap_percent;
    run_stalls = stall_percent;
    run_requests++;
    wait (run_completions == run_requests);
  endtask

  initial begin : run_server
    #(1ps);
    forever begin
      wait (run_requests != run_completions);
      run_strips_now(run_name, run_cfg, run_width, run_height, run_count, run_style, run_gaps,
                     run_stalls);
      run_completions++;
    end
  end

  task automatic run_strips_now(string name, lbm_config_t cfg, int width, int height, int strips,
                                strip_style_t style, int gap_percent, int stall_percent);
    logic [31:0] status;
    note($sformatf("%s: W %0d, H %0d, %0d strips, omega %0d, gaps %0d%%, stalls %0d%%", name, width,
                   height, strips, cfg.omega, gap_percent, stall_percent));
    plan_new();
    plan_add(cfg, width, height, strips, style);
    strip_limit = strips;
    source_gap_percent = gap_percent;
    sink_stall_percent = stall_percent;
    program_run(cfg, width, height, strips);
    wait_ready();
    start_run();
    wait_idle(run_timeout(stall_percent), 1, status);
    check_end_status(status, 0, 1);
    check_progress(strips, name);
    finish_run(strips, strips);
    clear_enable();
  endtask

  // Resets

  task automatic core_reset_pulse(int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    partners_reset = 1;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    run_open = 0;
    source_enable = 0;
    plan_new();
    engine_done = 0;
    engine_strips = 0;
    repeat (edges) @(negedge core_clk);
    core_rst_n = 1'b1;
    partners_reset = 0;

    // offer a waiting beat in the first cycle after the reset
    if (source_enable && source_strip < plan.size()) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = plan[source_strip].in_data[source_beat];
      s_axis_tlast = plan[source_strip].in_last[source_beat];
    end
  endtask

  task automatic fabric_reset_pulse(int edges);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (edges) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    shadow_reset();
  endtask

  // Count rising edges, because a clock that starts unknown gives a falling edge at time zero.
  task automatic initial_resets(int core_edges, int fabric_edges);
    fork
      begin
        repeat (core_edges) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fabric_edges) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    partners_reset = 0;
    repeat (4) @(negedge fabric_clk);
  endtask

  // Tests

  task automatic test_workload();
    lbm_config_t cfg;
    strip_style_t style;
    int height;
    int strips;
    int cycles;
    int sites;
    int start_cycle;
    real rate;

    height = 8;
    strips = 4;
    cfg = make_config(3277, 1200, 2400, 0);
    style = channel_style(128, height, depth);
    bus_change_period = 4;
    start_cycle = core_cycle;
    run_strips("workload", cfg, 128, height, strips, style, 0, 0);
    $display("FIGURE cascade_depth %0d", depth);
    if (strip_first_out_cycle.size() >= 4) begin
      sites = 2 * height * (128 - 2 * depth);
      cycles = strip_first_out_cycle[3] - strip_first_out_cycle[1];
      rate = real'(depth) * real'(sites) / real'(cycles);
      note($sformatf("strips 1 and 2: %0d sites written in %0d core cycles", sites, cycles));
      $display("FIGURE site_updates_per_cycle %0.3f", rate);
    end else begin
      fail("the workload wrote fewer than four strips, so no figure");
    end
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    workload_corners();
  endtask

  // Short runs after the measured strips, which reach the tile's arithmetic
  // corners. The sign-off runs the tile's mutants on this run alone.
  task automatic workload_corners();
    strip_style_t style;
    int width;

    note("workload corners: gaps, halo sites, odd inlet velocities, omega digits");

    // relax with each radix-4 digit of -omega at -1 and +1, and at +2 and -2 in turn
    // A beat carries 1.75 sites, so only input gaps or sink stalls above 43% leave
    // gaps between the sites that enter the tiles.
    width = 40;
    style = channel_style(width, 6, depth);
    style.halo_percent = 4;
    run_strips("omega 1365, gaps", make_config(1365, 700, 1300, -901), width, 6, 1, style, 60, 0);
    run_strips("omega 2730, scattered, stalls", make_config(2730, -900, -1500, 1701), width, 6, 1,
               scattered_style(3000), 10, 60);
    run_strips("omega 1638", make_config(1638, 900, 2500, -1703), width, 6, 1, style, 0, 0);

    // put each moving equilibrium product on a tie or a whole number with an odd floor
    // At rest and density -16384 the axis products are -1820.5 and the diagonal ones -455.
    width = 2 * depth + 5;
    style = channel_style(width, 3, depth);
    style.inlet_column = -1;
    style.inlet_percent = 100;
    run_strips("inlet ties", make_config(2048, -16384, 0, 0), width, 3, 1, style, 0, 0);

    // bring each moving bracket just below its saturation limit
    run_strips("inlet E limit", make_config(2048, -28, 32767, 0), width, 3, 1, style, 0, 0);
    run_strips("inlet N limit", make_config(2048, -28, 0, 32767), width, 3, 1, style, 0, 0);
    run_strips("inlet W limit", make_config(2048, -43, -32768, 0), width, 3, 1, style, 0, 0);
    run_strips("inlet S limit", make_config(2048, -43, 0, -32768), width, 3, 1, style, 0, 0);
    run_strips("inlet NE limit", make_config(2048, 288, 32767, 32767), width, 3, 1, style, 0, 0);
    run_strips("inlet NW limit", make_config(2048, 255, -32768, 32767), width, 3, 1, style, 0, 0);
    run_strips("inlet SW limit", make_config(2048, 222, -32768, -32768), width, 3, 1, style, 0, 0);
    run_strips("inlet SE limit", make_config(2048, 255, 32767, -32768), width, 3, 1, style, 0, 0);

    // put each axis, then each diagonal equilibrium product 0x9000 above an even whole number
    // Losing bit 12 of the product makes that a tie, which rounds down to even. The inlet
    // column sits among fluid sites, so the next tile carries the difference on.
    width = 2 * depth + 7;
    style = channel_style(width, 6, depth);
    style.inlet_column = width / 2;
    style.obstacle_column = -1;
    run_strips("inlet rounding, axis", make_config(3277, -30720, 0, 0), width, 6, 1, style, 0, 0);
    run_strips("inlet rounding, diagonal", make_config(3277, 15360, 0, 0), width, 6, 1, style, 0, 0);
  endtask

  task automatic test_stalls();
    lbm_config_t cfg;
    strip_style_t style;
    int width;

    // moderate stalls and gaps
    rng_core.reseed(seed * 7 + 1);
    width = 2 * depth + 8;
    cfg = make_config(2867, -700, 900, 300);
    run_strips("stalls A", cfg, width, 6, 3, channel_style(width, 6, depth), 25, 30);

    // heavy stalls, a long freeze of the sink in the first strip's output
    rng_core.reseed(seed * 7 + 2);
    cfg = make_config(3500, 500, -1200, 800);
    fork
      run_strips("stalls B", cfg, 64, 5, 2, channel_style(64, 5, depth), 40, 60);
      begin
        @(negedge core_clk);
        wait (started_strips > 0 && (out_beat > 3 || out_strip > 0));
        sink_freeze = 1;
        note("sink frozen for 400 cycles");
        repeat (400) @(negedge core_clk);
        sink_freeze = 0;
      end
    join

    // mixed tags, short rows, and the run's last beat held back for 300 cycles
    rng_core.reseed(seed * 7 + 3);
    width = 2 * depth + 3;
    style = scattered_style(3000);
    cfg = make_config(1800, 300, 0, -600);
    fork
      run_strips("stalls C", cfg, width, 7, 3, style, 10, 45);
      begin
        int last_beat;
        @(negedge core_clk);
        last_beat = plan[2].out_beats() - 1;
        wait (started_strips == 3 && out_strip == 2 && out_beat == last_beat);
        sink_freeze = 1;
        note("sink frozen for 300 cycles before the run's last beat");
        repeat (300) @(negedge core_clk);
        sink_freeze = 0;
      end
    join

    // a backlog in the writer drains at one site per cycle
    rng_core.reseed(seed * 7 + 4);
    cfg = make_config(2200, 0, 1000, 0);
    fork
      run_strips("stalls D", cfg, 128, 3, 2, channel_style(128, 3, depth), 0, 0);
      begin
        int beats;
        @(negedge core_clk);
        wait (started_strips > 0 && sample_m_tvalid === 1'b1);
        sink_freeze = 1;
        repeat (250) @(negedge core_clk);
        sink_freeze = 0;
        beats = out_beats_total;
        repeat (112) @(negedge core_clk);
        beats = out_beats_total - beats;
        note($sformatf("writer drained %0d beats in 112 cycles after the freeze", beats));
        if (beats < 60)
          fail($sformatf("the writer drained only %0d beats in 112 cycles, at one site per cycle 64 are due",
                         beats));
      end
    join
  endtask

  // A misplaced TLAST in strip bad_strip stops the run after that strip.
  task automatic tlast_case(string name, int strips, int bad_strip, int row, int beat, int width,
                            int height);
    lbm_config_t cfg;
    logic [31:0] status;
    int expected;
    cfg = make_config(2500, 400, 600, -200);
    note($sformatf("%s: TLAST moved in strip %0d row %0d beat %0d", name, bad_strip, row, beat));
    plan_new();
    plan_add(cfg, width, height, strips + 2, channel_style(width, height, depth));
    plan_flip_tlast(bad_strip, row, beat);
    strip_limit = strips;
    expected = bad_strip + 1;
    source_gap_percent = 15;
    sink_stall_percent = 20;
    program_run(cfg, width, height, strips);
    wait_ready();
    start_run();
    wait_idle(run_timeout(20), 1, status);
    check_end_status(status, 1, 0);
    check_progress(expected, name);
    finish_run(expected, expected);
    clear_enable();
  endtask

  task automatic test_tlast();
    int width;
    int beats;
    logic [31:0] status;
    width = 2 * depth + 8;
    beats = row_beats(width);

    tlast_case("TLAST inside a row", 4, 1, 2, 3, width, 5);
    tlast_case("TLAST missing at a row end", 4, 0, 1, beats - 1, width, 5);
    tlast_case("TLAST missing at the strip end", 4, 1, 4, beats - 1, width, 5);
    tlast_case("TLAST on the first beat of a strip", 4, 2, 0, 0, width, 5);
    tlast_case("TLAST inside the last strip", 3, 2, 3, 1, width, 5);

    // the error stays with ENABLE low, and a core reset clears it
    read_status(status);
    if (status[STATUS_FRAME_ERROR] !== 1'b1)
      fail($sformatf("FRAME_ERROR cleared without a start or a core reset (STATUS %h)", status));
    core_reset_pulse(16);
    repeat (20) @(negedge fabric_clk);
    read_status(status);
    if (status[STATUS_FRAME_ERROR] !== 1'b0)
      fail($sformatf("FRAME_ERROR survives a core reset (STATUS %h)", status));
    check_progress(0, "after the core reset that clears FRAME_ERROR");
    run_strips("after the frame errors", make_config(2048, 0, 0, 0), width, 5, 2,
               channel_style(width, 5, depth), 5, 5);
  endtask

  task automatic test_core_reset();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;
    int beats;

    width = 32;
    beats = row_beats(width);
    cfg = make_config(3000, 800, 1500, -400);
    note("core reset in the middle of strip 1");
    plan_new();
    plan_add(cfg, width, 6, 4, channel_style(width, 6, depth));
    strip_limit = 4;
    source_gap_percent = 0;
    sink_stall_percent = 10;
    program_run(cfg, width, 6, 4);
    wait_ready();
    start_run();
    wait (source_strip == 1 && source_beat >= 2 * beats + 3);

    // a beat and a STATUS read in the first cycles after the reset
    fork
      core_reset_pulse(16);
      begin
        @(negedge core_rst_n);
        @(posedge core_rst_n);
        read_status(status);
        if (status[STATUS_READY] !== 1'b0 || status[STATUS_CONFIG_ERROR] !== 1'b0 ||
            status[STATUS_FRAME_ERROR] !== 1'b0)
          fail($sformatf("STATUS reads %h right after the core reset, READY and errors must be 0",
                         status));
      end
      begin
        @(negedge core_rst_n);
        @(negedge core_clk);
        plan_add(cfg, width, 6, 2, channel_style(width, 6, depth));
        strip_limit = 2;
        source_enable = 1;
      end
    join

    // ENABLE is still high: no start, READY low, input refused
    repeat (300) @(negedge core_clk);
    if (started_strips != 0) fail("a run started after the core reset while ENABLE stayed high");
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("STATUS reads %h with ENABLE high after the core reset, expected 0", status));
    check_progress(0, "after the core reset in strip 1");
    reg_write(REG_OMEGA, 32'h123, EXPECT_ERROR);
    check_registers("after the core reset");

    // ENABLE low, READY back, then an exact run
    clear_enable();
    wait_ready();
    source_enable = 0;
    repeat (4) @(negedge core_clk);
    run_strips("after the core reset", make_config(1500, -300, 200, 900), 40, 5, 2,
               channel_style(40, 5, depth), 10, 20);

    // a core reset while the flush rows are in the cascade
    note("core reset during the flush");
    cfg = make_config(2200, 0, 700, 0);
    plan_new();
    plan_add(cfg, width, 4, 1, channel_style(width, 4, depth));
    strip_limit = 1;
    program_run(cfg, width, 4, 1);
    wait_ready();
    start_run();
    wait (source_strip == 1);
    repeat (2 * width) @(negedge core_clk);
    core_reset_pulse(16);
    clear_enable();
    wait_ready();
    wait_status(STATUS_BUSY, 1'b0, 100, "BUSY did not fall after the core reset in the flush");
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS reads %h after the core reset in the flush, expected READY alone", status));
    check_progress(0, "after the core reset in the flush");
    run_strips("after the reset in the flush", make_config(2600, 100, -900, 300), width, 6, 2,
               channel_style(width, 6, depth), 0, 0);
  endtask

  // One trial: a fabric reset at a given fabric edge counted from the ENABLE write.
  task automatic fabric_reset_trial(int offset);
    lbm_config_t cfg;
    logic [31:0] status;
    int width;
    bit taken;

    width = 2 * depth + 8;
    cfg = make_config(1000 + 97 * offset, 300, -500, 100);
    plan_new();
    plan_add(cfg, width, 4, 2, channel_style(width, 4, depth));
    strip_limit = 2;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    program_run(cfg, width, 4, 2);
    wait_ready();
    run_open = 1;
    source_enable = 1;

    // the write puts its address on the bus one fabric cycle after the fork and completes three later
    @(negedge fabric_clk);
    fork
      begin
        ahb_ops.delete();
        ahb_add_write(REG_CONTROL, 32'h1, EXPECT_ANY);
        ahb_execute();
      end
      begin
        repeat (offset) @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        stop_deadline = core_cycle + 50;
        repeat (16) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        shadow_reset();
      end
    join
    taken = !ahb_ops[0].abandoned;
    busy_reference_time = $realtime;
    repeat (4) @(negedge fabric_clk);
    wait_idle(run_timeout(0), 0, status);
    if (status[STATUS_CONFIG_ERROR] !== 1'b0)
      fail($sformatf("fabric reset at edge %0d of the start: CONFIG_ERROR set, the copy was corrupted",
                     offset));
    if (status[STATUS_DONE] !== 1'b0)
      fail($sformatf("fabric reset at edge %0d of the start: DONE reads 1 (STATUS %h)", offset, status));

    // a write that was taken started the core, which cleared its count
    check_progress(taken ? started_strips : engine_strips,
                   $sformatf("after the fabric reset at edge %0d of the start", offset));
    finish_run(0, 1);
    if (started_strips == 0) trials_cancelled++;
    else trials_started++;
    check_registers($sformatf("after the fabric reset at edge %0d", offset));
    wait_ready();
  endtask

  task automatic test_fabric_reset();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;
    int beats;
    width = 32;
    beats = row_beats(width);
    cfg = make_config(2900, -600, 1100, 500);
    note("fabric reset in the middle of strip 1");
    plan_new();
    plan_add(cfg, width, 6, 4, channel_style(width, 6, depth));
    strip_limit = 4;
    source_gap_percent = 5;
    sink_stall_percent = 10;
    program_run(cfg, width, 6, 4);
    wait_ready();
    start_run();
    wait (source_strip == 1 && source_beat >= beats + 2);
    stop_deadline = core_cycle + 60;
    fabric_reset_pulse(16);

    // registers read from the first edge after the reset, which waits twice
    ahb_ops.delete();
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_add_read(REG_CONTROL, EXPECT_OKAY);
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    for (int i = 0; i < REGISTERS; i++) ahb_add_read(8'(4 * i), EXPECT_OKAY);
    ahb_execute(1);
    if (ahb_ops[0].rdata !== 32'h1)
      fail($sformatf("the STATUS read at the first edge after the fabric reset gives %h, not its reset value 1",
                     ahb_ops[0].rdata));
    for (int i = 1; i < ahb_ops.size(); i++) begin
      if (ahb_ops[i].address == REG_STATUS) begin
        if (ahb_ops[i].rdata[STATUS_BUSY] !== 1'b1)
          fail($sformatf("BUSY reads 0 after the fabric reset while the strip finishes (STATUS %h)",
                         ahb_ops[i].rdata));
      end else if (ahb_ops[i].rdata !== register_reset(ahb_ops[i].address, depth)) begin
        fail($sformatf("%s reads %h after the fabric reset, expected %h",
                       register_name(ahb_ops[i].address), ahb_ops[i].rdata,
                       register_reset(ahb_ops[i].address, depth)));
      end
    end
    wait_idle(run_timeout(10), 0, status);
    check_end_status(status, 0, 0);
    check_progress(2, "after the run stopped by the fabric reset");
    finish_run(2, 2);
    check_registers("after the run stopped by the fabric reset");

    // a fabric reset in the middle of refused transfers
    for (int offset = 3; offset <= 6; offset++) begin
      note($sformatf("fabric reset %0d cycles into a run of refused transfers", offset));
      ahb_ops.delete();
      for (int i = 0; i < 12; i++) ahb_add_read(8'h40 + 8'(4 * i), EXPECT_NOTHING);
      fork
        ahb_execute();
        begin
          repeat (offset) @(negedge fabric_clk);
          fabric_rst_n = 1'b0;
          repeat (16) @(negedge fabric_clk);
          fabric_rst_n = 1'b1;
          shadow_reset();
        end
      join
      repeat (4) @(negedge fabric_clk);
      reg_read(8'h40, EXPECT_ERROR, status);
      check_registers("after the fabric reset in refused transfers");
    end
    wait_ready();

    // a fabric reset at each fabric edge around the ENABLE write
    trials_cancelled = 0;
    trials_started = 0;
    for (int offset = 0; offset <= 16; offset++) fabric_reset_trial(offset);
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) fabric_reset_trial(1 + repeat_index % 4);
    note($sformatf("fabric reset around the start: %0d starts cancelled, %0d runs started",
                   trials_cancelled, trials_started));

    // the engine is whole afterwards
    run_strips("after the fabric resets", make_config(2048, 900, 900, 900), 2 * depth + 5, 6, 2,
               channel_style(2 * depth + 5, 6, depth), 10, 10);
  endtask

  task automatic core_reset_trial(int offset);
    lbm_config_t cfg;
    logic [31:0] status;
    int width;

    width = 2 * depth + 6;
    cfg = make_config(1900 + offset, 100, 200, 300);
    plan_new();
    plan_add(cfg, width, 3, 1, channel_style(width, 3, depth));
    strip_limit = 1;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    program_run(cfg, width, 3, 1);
    wait_ready();
    run_open = 1;
    source_enable = 1;

    // count the offset from the write's decision edge, the second after its address is driven
    fork
      reg_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
      begin
        @(negedge fabric_clk);
        repeat (2) @(posedge fabric_clk);
        repeat (offset) @(negedge core_clk);
        core_reset_pulse(16);
      end
    join

    // the start must not stay pending, and ENABLE must be seen low before a new start
    repeat (4) @(negedge fabric_clk);
    wait_status(STATUS_BUSY, 1'b0, 300, $sformatf("core reset at cycle %0d of the start: BUSY stuck",
                                                    offset));
    read_status(status);
    if (status !== 32'h0)
      fail($sformatf("core reset at cycle %0d of the start: STATUS %h with ENABLE high, expected 0",
                     offset, status));
    clear_enable();
    wait_ready();
  endtask

  task automatic test_resets();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;

    width = 2 * depth + 4;
    cfg = make_config(2300, 200, 400, -100);
    check_registers("after both resets at minimum length");

    // the held word takes no reset, so a word from the start state must never show
    wait_ready();
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS reads %h after both resets at minimum length, expected READY alone", status));
    check_progress(0, "after both resets at minimum length");
    run_strips("after both resets", cfg, width, 4, 1, channel_style(width, 4, depth), 0, 0);

    // core reset alone at minimum length, idle: DONE and PROGRESS clear
    core_reset_pulse(16);
    repeat (READ_AGE_CYCLES) @(negedge core_clk);
    wait_ready();
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS reads %h after the core reset, expected READY alone", status));
    check_progress(0, "after the core reset");
    run_strips("after the core reset", cfg, width, 4, 1, channel_style(width, 4, depth), 0, 0);

    // fabric reset alone at minimum length, idle: the core still holds DONE and PROGRESS
    fabric_reset_pulse(16);
    repeat (4) @(negedge fabric_clk);
    check_registers("after the fabric reset");
    wait_status(STATUS_BUSY, 1'b0, 100, "BUSY did not fall after the fabric reset");
    wait_ready();
    read_status(status);
    if (status !== 32'h14)
      fail($sformatf("STATUS reads %h after the fabric reset, expected READY and DONE", status));
    check_progress(1, "after the fabric reset");
    run_strips("after the fabric reset", cfg, width, 4, 1, channel_style(width, 4, depth), 0, 0);

    // both resets together at minimum length, in the middle of a run
    note("both resets in the middle of a run");
    plan_new();
    plan_add(cfg, width, 6, 3, channel_style(width, 6, depth));
    strip_limit = 3;
    program_run(cfg, width, 6, 3);
    wait_ready();
    start_run();
    wait (source_strip == 1);
    fork
      core_reset_pulse(16);
      fabric_reset_pulse(16);
    join
    repeat (4) @(negedge fabric_clk);
    check_registers("after both resets");
    wait_status(STATUS_BUSY, 1'b0, 200, "BUSY did not fall after both resets");
    wait_ready();
    read_status(status);
    if (status !== 32'h4)
      fail($sformatf("STATUS reads %h after both resets in a run, expected READY alone", status));
    check_progress(0, "after both resets in a run");
    run_strips("after both resets in a run", make_config(2800, -50, 60, 70), width, 5, 2,
               channel_style(width, 5, depth), 10, 10);

    // a core reset at each core cycle of the start transfer
    for (int offset = 0; offset <= 28; offset++) core_reset_trial(offset);
    run_strips("after the core resets in the start", make_config(3100, 250, -250, 500), width + 3, 5,
               2, channel_style(width + 3, 5, depth), 10, 10);
  endtask

  task automatic test_illegal_config();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;
    int beats;
    int widths[8];
    logic [7:0] unmapped[5];

    unmapped = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC};

    check_registers("at reset");
    read_status(status);
    if (status[STATUS_CONFIG_ERROR] !== 1'b0 || status[STATUS_FRAME_ERROR] !== 1'b0)
      fail($sformatf("STATUS reads %h after reset", status));

    // accepted writes keep only their fields
    reg_write(REG_OMEGA, 32'hABCD_E123, EXPECT_OKAY);
    reg_write(REG_RHO_IN, 32'h1234_8001, EXPECT_OKAY);
    reg_write(REG_UX_IN, 32'hFFFF_7FFF, EXPECT_OKAY);
    reg_write(REG_UY_IN, 32'h0F0F_F0F0, EXPECT_OKAY);
    reg_write(REG_ROWS, 32'h0000_FFFF, EXPECT_OKAY);
    reg_write(REG_STRIPS, 32'h0000_FFFF, EXPECT_OKAY);
    reg_write(REG_WIDTH, 32'(2 * depth + 1), EXPECT_OKAY);
    reg_write(REG_WIDTH, 32'd128, EXPECT_OKAY);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE, EXPECT_OKAY);
    check_registers("after accepted writes");

    // refused values
    widths = '{0, 1, 16, 2 * depth - 1, 2 * depth, 129, 200, 255};
    foreach (widths[i]) begin
      reg_write(REG_WIDTH, 32'(widths[i]),
                (widths[i] >= 2 * depth + 1 && widths[i] <= 128) ? EXPECT_OKAY : EXPECT_ERROR);
      check_registers($sformatf("after writing %0d to WIDTH", widths[i]));
      reg_write(REG_WIDTH, 32'd100, EXPECT_OKAY);
    end
    reg_write(REG_ROWS, 32'h0, EXPECT_ERROR);
    reg_write(REG_STRIPS, 32'h0, EXPECT_ERROR);
    check_registers("after refused values");

    // read-only and unmapped offsets, and sizes other than a word
    reg_write(REG_STATUS, 32'hF, EXPECT_ERROR);
    reg_write(REG_DEPTH, 32'h3, EXPECT_ERROR);
    reg_write(REG_PROGRESS, 32'hFFFF_FFFF, EXPECT_ERROR);
    check_progress(0, "after a write to PROGRESS");
    ahb_ops.delete();
    ahb_add(1, REG_PROGRESS, TRANS_NONSEQ, 0, 3'd1, 32'h0, EXPECT_ERROR);
    ahb_add(1, REG_PROGRESS, TRANS_NONSEQ, 1, 3'd3, 32'h5, EXPECT_ERROR);
    ahb_execute();
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, EXPECT_ERROR);
      reg_read(unmapped[i], EXPECT_ERROR, status);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_ops.delete();
      ahb_add(1, REG_OMEGA, TRANS_NONSEQ, 1, 3'(size), 32'h456, EXPECT_ERROR);
      ahb_add(1, REG_CONTROL, TRANS_NONSEQ, 0, 3'(size), 32'h0, EXPECT_ERROR);
      ahb_execute();
    end
    check_registers("after refused offsets and sizes");

    // the master turns the waiting read into IDLE after the first ERROR cycle and issues it later
    ahb_ops.delete();
    ahb_add_write(8'h30, 32'h1, EXPECT_ERROR);
    ahb_ops[0].cancel_next = 1;
    ahb_add_read(REG_WIDTH, EXPECT_OKAY);
    ahb_add_write(REG_OMEGA, 32'h3C5, EXPECT_OKAY);
    ahb_execute();
    shadow_update(REG_OMEGA, 32'h3C5);
    if (ahb_ops.size() != 4 || ahb_ops[1].trans != TRANS_IDLE)
      fail("bench error: the read behind the refused write was not turned into IDLE");
    else if (ahb_ops[2].rdata !== shadow[REG_WIDTH / 4])
      fail($sformatf("WIDTH reads %h after an IDLE in the ERROR response, expected %h", ahb_ops[2].rdata,
                     shadow[REG_WIDTH / 4]));
    check_registers("after an IDLE in the ERROR response");

    // no transfer: HTRANS idle or busy, HSEL low, HREADY low from another slave
    ahb_ops.delete();
    ahb_add(1, REG_OMEGA, TRANS_IDLE, 1, SIZE_WORD, 32'h777, EXPECT_OKAY);
    ahb_add(1, REG_OMEGA, TRANS_BUSY, 1, SIZE_WORD, 32'h777, EXPECT_OKAY);
    ahb_add(0, REG_OMEGA, TRANS_NONSEQ, 1, SIZE_WORD, 32'h777, EXPECT_OKAY, 3);
    ahb_add(1, 8'h30, TRANS_NONSEQ, 1, SIZE_WORD, 32'h777, EXPECT_ERROR);
    ahb_add(0, REG_WIDTH, TRANS_NONSEQ, 1, SIZE_WORD, 32'h3, EXPECT_OKAY, 2);
    ahb_add(1, REG_RHO_IN, TRANS_SEQ, 1, SIZE_WORD, 32'h2222, EXPECT_OKAY);
    ahb_add(1, REG_UX_IN, TRANS_NONSEQ, 1, SIZE_WORD, 32'h3333, EXPECT_OKAY);
    ahb_execute();
    shadow_update(REG_RHO_IN, 32'h2222);
    shadow_update(REG_UX_IN, 32'h3333);
    check_registers("after idle, deselected and stalled transfers");

    // ENABLE while READY is low: hold the core in reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    partners_reset = 1;
    repeat (16) @(negedge fabric_clk);
    read_status(status);
    if (status[STATUS_READY] !== 1'b0)
      fail($sformatf("READY reads 1 while the core is in reset (STATUS %h)", status));
    reg_write(REG_CONTROL, 32'h1, EXPECT_ERROR);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b0) fail($sformatf("a refused ENABLE write set BUSY (STATUS %h)", status));
    check_registers("after ENABLE refused with READY low");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    partners_reset = 0;
    wait_ready();
    reg_write(REG_CONTROL, 32'h0, EXPECT_OKAY);

    // writes during a start and a run
    width = 2 * depth + 6;
    beats = row_beats(width);
    cfg = make_config(2700, -900, 300, 300);
    plan_new();
    plan_add(cfg, width, 6, 4, channel_style(width, 6, depth));
    strip_limit = 4;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    program_run(cfg, width, 6, 4);
    wait_ready();
    run_open = 1;
    source_enable = 1;
    // The clear must follow the ENABLE write at once, because the core
    // acknowledges the start about six fabric cycles after it.
    ahb_ops.delete();
    ahb_add_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
    ahb_add_write(REG_CONTROL, 32'h0, EXPECT_ERROR);
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_add_write(REG_OMEGA, 32'h100, EXPECT_ERROR);
    ahb_add_write(REG_STRIPS, 32'h2, EXPECT_ERROR);
    ahb_execute();
    shadow[0] = 32'h1;
    if (ahb_ops[2].rdata[STATUS_BUSY] !== 1'b1 || ahb_ops[2].rdata[STATUS_DONE] !== 1'b0)
      fail($sformatf("BUSY reads 0 or DONE 1 right after the ENABLE write (STATUS %h)", ahb_ops[2].rdata));
    check_registers("after writes refused during the start");
    wait (source_strip == 1 && source_beat >= beats);
    reg_write(REG_WIDTH, 32'h40, EXPECT_ERROR);
    reg_write(REG_CONTROL, 32'h0, EXPECT_OKAY);
    stop_deadline = core_cycle + 30;
    ahb_ops.delete();
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_add_write(REG_ROWS, 32'h9, EXPECT_ERROR);
    ahb_add_write(REG_UY_IN, 32'h9, EXPECT_ERROR);
    ahb_execute();
    if (ahb_ops[0].rdata[STATUS_BUSY] !== 1'b1)
      fail($sformatf("BUSY reads 0 while the run finishes its strip (STATUS %h)", ahb_ops[0].rdata));
    check_registers("after writes refused while BUSY");
    wait_idle(run_timeout(0), 1, status);
    check_end_status(status, 0, 0);
    check_progress(2, "after the run stopped with writes refused");
    finish_run(2, 2);

    // idle again: writes are taken, and a run is exact
    run_strips("after the refused writes", make_config(4000, 0, 0, 0), width, 5, 2,
               channel_style(width, 5, depth), 5, 5);
    check_registers("at the end");
  endtask

  task automatic test_limits();
    lbm_config_t cfg;
    logic [31:0] status;
    int narrow;

    narrow = 2 * depth + 1;
    run_strips("narrowest strip", make_config(2600, 300, 300, 300), narrow, 5, 2,
               channel_style(narrow, 5, depth), 10, 10);
    run_strips("single rows at W 128", make_config(2100, 700, -300, 200), 128, 1, 3,
               scattered_style(2500), 0, 0);
    run_strips("W 64", make_config(1700, -200, 500, 0), 64, 4, 2, channel_style(64, 4, depth), 0, 0);
    run_strips("W 128 after W 64", make_config(3300, 100, 100, -100), 128, 4, 1,
               channel_style(128, 4, depth), 0, 0);

    // a new run with new omega and W right after BUSY falls
    cfg = make_config(3900, 500, -500, 250);
    note("narrowest strip, then a new run right after BUSY falls");
    plan_new();
    plan_add(cfg, narrow, 3, 1, channel_style(narrow, 3, depth));
    strip_limit = 1;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    program_run(cfg, narrow, 3, 1);
    wait_ready();
    start_run();
    wait_idle(run_timeout(0), 1, status);
    check_end_status(status, 0, 1);
    finish_run(1, 1, 0);
    cfg = make_config(600, -100, 800, 400);
    plan_new();
    plan_add(cfg, narrow + 7, 4, 2, channel_style(narrow + 7, 4, depth));
    strip_limit = 2;
    run_open = 1;
    source_enable = 1;
    ahb_ops.delete();
    ahb_add_write(REG_CONTROL, 32'h0, EXPECT_OKAY);
    ahb_add_write(REG_OMEGA, 32'(cfg.omega), EXPECT_OKAY);
    ahb_add_write(REG_RHO_IN, 32'(cfg.rho_in), EXPECT_OKAY);
    ahb_add_write(REG_UX_IN, 32'(cfg.ux_in), EXPECT_OKAY);
    ahb_add_write(REG_UY_IN, 32'(cfg.uy_in), EXPECT_OKAY);
    ahb_add_write(REG_WIDTH, 32'(narrow + 7), EXPECT_OKAY);
    ahb_add_write(REG_ROWS, 32'd4, EXPECT_OKAY);
    ahb_add_write(REG_STRIPS, 32'd2, EXPECT_OKAY);
    ahb_add_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_execute();
    foreach (ahb_ops[i]) if (ahb_ops[i].write) shadow_update(ahb_ops[i].address, ahb_ops[i].wdata);
    if (ahb_ops[9].rdata[STATUS_BUSY] !== 1'b1 || ahb_ops[9].rdata[STATUS_DONE] !== 1'b0)
      fail($sformatf("BUSY reads 0 or DONE 1 right after the ENABLE write (STATUS %h)", ahb_ops[9].rdata));
    wait_idle(run_timeout(0), 1, status);
    check_end_status(status, 0, 1);
    check_progress(2, "the run right after BUSY fell");
    finish_run(2, 2);
    clear_enable();
  endtask

  task automatic test_enable();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;
    int beats;

    width = 2 * depth + 8;
    beats = row_beats(width);

    // ENABLE falls in the middle of strip 1
    cfg = make_config(2400, 600, 600, 0);
    note("ENABLE falls in the middle of strip 1");
    plan_new();
    plan_add(cfg, width, 6, 5, channel_style(width, 6, depth));
    strip_limit = 5;
    source_gap_percent = 0;
    sink_stall_percent = 15;
    program_run(cfg, width, 6, 5);
    wait_ready();
    start_run();
    wait (source_strip == 1 && source_beat >= beats + 1);
    clear_enable();
    stop_deadline = core_cycle + 12;
    wait_idle(run_timeout(15), 1, status);
    check_end_status(status, 0, 0);
    check_progress(2, "ENABLE cleared in strip 1");
    finish_run(2, 2);

    // ENABLE falls right after strip 2's first beat: strip 2 is processed whole
    cfg = make_config(3700, -400, 100, 700);
    note("ENABLE falls right after the first beat of strip 2");
    plan_new();
    plan_add(cfg, width, 6, 5, channel_style(width, 6, depth));
    strip_limit = 5;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    program_run(cfg, width, 6, 5);
    wait_ready();
    start_run();
    wait (source_strip == 2 && source_beat >= 1);
    clear_enable();
    stop_deadline = core_cycle + 12;
    wait_idle(run_timeout(0), 1, status);
    check_end_status(status, 0, 0);
    check_progress(3, "ENABLE cleared after the first beat of strip 2");
    finish_run(3, 3);

    // ENABLE falls before any input: the run stops ahead of its first strip
    cfg = make_config(2900, 0, 0, 0);
    note("ENABLE falls before the first strip");
    plan_new();
    plan_add(cfg, width, 6, 2, channel_style(width, 6, depth));
    strip_limit = 2;
    program_run(cfg, width, 6, 2);
    wait_ready();
    start_run(0);
    repeat (40) @(negedge fabric_clk);
    clear_enable();
    stop_deadline = core_cycle + 12;
    repeat (40) @(negedge core_clk);
    source_enable = 1;
    wait_idle(run_timeout(0), 1, status);
    check_end_status(status, 0, 0);
    check_progress(0, "ENABLE cleared before the first strip");
    finish_run(0, 0);

    // ENABLE falls and rises again in strip 1: the run stops, flushes, then starts anew
    cfg = make_config(2000, 200, -300, 400);
    note("ENABLE falls and rises again in strip 1");
    plan_new();
    plan_add(cfg, width, 6, 5, channel_style(width, 6, depth));
    strip_limit = 3;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    program_run(cfg, width, 6, 3);
    wait_ready();
    start_run();
    wait (source_strip == 1 && source_beat >= beats);
    clear_enable();
    stop_deadline = core_cycle + 12;
    repeat (40) @(negedge core_clk);
    if (source_strip != 1) fail("strip 1 ended before ENABLE was raised again, lengthen the strip");
    restart_strip = 2;
    restart_gap = (depth + 1) * width;
    strip_limit = 5;
    reg_write(REG_CONTROL, 32'h1, EXPECT_OKAY);
    wait_idle(2 * run_timeout(0), 1, status);
    check_end_status(status, 0, 1);
    check_progress(3, "the run started again in strip 1");
    finish_run(5, 5);
    clear_enable();
  endtask

  task automatic test_boundaries();
    strip_style_t style;
    int width;

    // omega 0: populations only stream
    width = 33;
    style = channel_style(width, 7, depth);
    style.halo_percent = 4;
    run_strips("omega 0", make_config(0, 1500, 2500, -1800), width, 7, 2, style, 5, 5);

    // omega 1.0: equilibrium exactly
    width = 40;
    run_strips("omega 1.0", make_config(2048, -2000, 0, 3000), width, 6, 2, scattered_style(2500), 0, 10);

    // omega near 2, larger populations
    width = 2 * depth + 5;
    style = channel_style(width, 6, depth);
    style.limit = 9000;
    run_strips("omega near 2", make_config(4095, 4000, -6000, 6000), width, 6, 2, style, 10, 0);

    // saturation: extreme populations and inlet settings
    width = 36;
    style = scattered_style(32767);
    style.extreme_percent = 40;
    run_strips("saturation", make_config(3900, 32767, -32768, 32767), width, 6, 2, style, 0, 0);
    style.extreme_percent = 70;
    run_strips("saturation, negative", make_config(1000, -32768, 32767, -32768), width, 5, 1, style,
               0, 0);

    // inlet settings at the extremes, with every interior site an inlet
    width = 2 * depth + 5;
    style = channel_style(width, 3, depth);
    style.inlet_column = -1;
    style.inlet_percent = 100;
    run_strips("inlet NE", make_config(2048, 32767, 32767, 32767), width, 3, 1, style, 0, 0);
    run_strips("inlet NW", make_config(2048, -32768, -32768, 32767), width, 3, 1, style, 0, 0);
    run_strips("inlet SW", make_config(2048, 32767, -32768, -32768), width, 3, 1, style, 0, 0);
    run_strips("inlet SE", make_config(2048, 0, 32767, -32768), width, 3, 1, style, 0, 0);

    // uniform fluid whose momentum saturates along each diagonal in turn
    width = 2 * depth + 10;
    style = channel_style(width, 8, depth);
    style.inlet_column = -1;
    style.obstacle_column = -1;
    style.uniform = 1;
    style.uniform_site = diagonal_site(1, 1);
    run_strips("saturated NE", make_config(1024, 0, 0, 0), width, 8, 1, style, 0, 0);
    style.uniform_site = diagonal_site(-1, 1);
    run_strips("saturated NW", make_config(1536, 0, 0, 0), width, 8, 1, style, 0, 0);
    style.uniform_site = diagonal_site(-1, -1);
    run_strips("saturated SW", make_config(1024, 0, 0, 0), width, 8, 1, style, 0, 0);
    style.uniform_site = diagonal_site(1, -1);
    run_strips("saturated SE", make_config(3000, 0, 0, 0), width, 8, 1, style, 0, 0);

    // halo sites and walls in the interior, no wall rows
    width = 2 * depth + 12;
    style = scattered_style(2000);
    style.halo_percent = 10;
    style.wall_percent = 15;
    run_strips("scattered halo and walls", make_config(3400, 700, 1300, -900), width, 8, 2, style,
               15, 15);

    // fluid first and last rows, so the halo erodes N rows in from each end
    width = 2 * depth + 7;
    style = channel_style(width, 2 * depth + 4, depth);
    style.wall_rows = 0;
    style.inlet_column = -1;
    style.obstacle_column = -1;
    style.limit = 3000;
    run_strips("row erosion", make_config(2600, 0, 0, 0), width, 2 * depth + 4, 1, style, 0, 0);

    // wide populations over many fluid sites, to reach the rounding of every product
    width = 64;
    style = channel_style(width, 10, depth);
    style.limit = 16000;
    style.wall_percent = 4;
    run_strips("wide populations", make_config(2900, 3000, -2500, 1700), width, 10, 2, style, 0, 0);
  endtask

  // AHB-Lite around the fabric reset

  // The edge after R at which a transfer was decided
  function automatic int release_decision(ahb_op_t op);
    return op.release_edge + op.waits - 1;
  endfunction

  // STATUS of an idle engine with READY high, read at edge R+edge after a
  // fabric reset: 0x1 at R+2 and R+3, then READY with BUSY until the first
  // word of the core's state arrives, then READY with the core's DONE.
  function automatic bit release_status_ok(int decision, logic [31:0] status);
    logic [31:0] word;
    word = 32'h4;
    word[STATUS_DONE] = engine_done;
    if (decision <= 3) return status === 32'h1;
    if (decision < FIRST_WORD_EARLIEST) return status === 32'h5;
    if (decision >= FIRST_WORD_LATEST) return status === word;
    return status === 32'h5 || status === word;
  endfunction

  // PROGRESS read at edge R+edge: 0 until the first word, then the core's count
  function automatic bit release_progress_ok(int decision, logic [31:0] value);
    if (decision < FIRST_WORD_EARLIEST) return value === 32'h0;
    if (decision >= FIRST_WORD_LATEST) return value === 32'(engine_strips);
    return value === 32'h0 || value === 32'(engine_strips);
  endfunction

  // Read at R, the first edge after a fabric reset, and once the status
  // synchronizers follow the core again. The engine is idle with READY high,
  // so STATUS must read its reset value 0x1 first.
  task automatic check_after_release(string when);
    ahb_ops.delete();
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_add_read(REG_CONTROL, EXPECT_OKAY);
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    ahb_execute(1);
    if (ahb_ops[0].waits != 2)
      fail($sformatf("%s: the read at the first edge took %0d wait states, expected 2", when,
                     ahb_ops[0].waits));
    if (ahb_ops[0].rdata !== 32'h1)
      fail($sformatf("%s: STATUS reads %h at the first edge, expected 1", when, ahb_ops[0].rdata));
    if (ahb_ops[1].rdata !== 32'h0)
      fail($sformatf("%s: CONTROL reads %h, expected 0", when, ahb_ops[1].rdata));
    if (!release_status_ok(release_decision(ahb_ops[2]), ahb_ops[2].rdata))
      fail($sformatf("%s: STATUS reads %h at edge R+%0d", when, ahb_ops[2].rdata,
                     release_decision(ahb_ops[2])));
    check_registers(when);
  endtask

  // One transfer whose address phase is sampled at edge R + offset, then
  // reads of the registers it could have changed, back to back.
  task automatic release_trial(int offset, int kind);
    string what;
    int waits;
    logic [31:0] expected;
    logic [31:0] status;

    // OMEGA holds a value that only a transfer decided before the reset could see
    reg_write(REG_OMEGA, 32'h123 + 32'(offset), EXPECT_OKAY);
    fabric_reset_pulse(16);
    repeat (offset) @(negedge fabric_clk);

    ahb_ops.delete();
    case (kind)
      0: ahb_add_write(REG_CONTROL, 32'h1, EXPECT_ERROR);
      1: ahb_add_write(REG_OMEGA, 32'h5A5, EXPECT_ERROR);
      2: ahb_add_read(REG_STATUS, EXPECT_OKAY);
      default: ahb_add_read(REG_OMEGA, EXPECT_OKAY);
    endcase
    ahb_add_read(REG_CONTROL, EXPECT_OKAY);
    ahb_add_read(REG_OMEGA, EXPECT_OKAY);
    ahb_add_read(REG_STATUS, EXPECT_OKAY);
    what = $sformatf("%s %s sampled at edge R+%0d", transfer_kind(ahb_ops[0].write),
                     register_name(ahb_ops[0].address), offset);
    note(what);
    ahb_execute(1);

    waits = offset == 0 ? 2 : 1;
    if (ahb_ops[0].release_edge != offset + 1)
      fail($sformatf("bench error: %s was sampled at edge R+%0d", what, ahb_ops[0].release_edge - 1));
    if (ahb_ops[0].waits != waits)
      fail($sformatf("%s: %0d wait states, expected %0d", what, ahb_ops[0].waits, waits));
    if (!ahb_ops[0].write) begin
      expected = register_reset(ahb_ops[0].address, depth);
      if (ahb_ops[0].rdata !== expected)
        fail($sformatf("%s: reads %h, expected %h", what, ahb_ops[0].rdata, expected));
    end
    if (ahb_ops[1].rdata !== 32'h0)
      fail($sformatf("after the %s: CONTROL reads %h, expected 0", what, ahb_ops[1].rdata));
    if (ahb_ops[2].rdata !== 32'h800)
      fail($sformatf("after the %s: OMEGA reads %h, expected its reset value 800", what,
                     ahb_ops[2].rdata));
    if (!release_status_ok(release_decision(ahb_ops[3]), ahb_ops[3].rdata))
      fail($sformatf("after the %s: STATUS reads %h at edge R+%0d", what, ahb_ops[3].rdata,
                     release_decision(ahb_ops[3])));

    // a start taken by mistake would show BUSY by now
    repeat (40) @(negedge fabric_clk);
    check_registers($sformatf("40 cycles after the %s", what));
    expected = 32'h4;
    expected[STATUS_DONE] = engine_done;
    read_status(status);
    if (status !== expected)
      fail($sformatf("40 cycles after the %s: STATUS reads %h, expected %h", what, status, expected));
  endtask

  // A write and a read sampled at each of the first three edges after the
  // fabric reset. Every one must be decided once the registers behind the
  // front end are out of reset, where BUSY and READY read their reset values,
  // so the writes are refused and the reads see reset values.
  task automatic test_ahb_reset_release();
    wait_ready();
    for (int offset = 0; offset < 3; offset++)
      for (int kind = 0; kind < 4; kind++) release_trial(offset, kind);
    run_strips("after the release trials", make_config(2300, 100, 200, 300), 2 * depth + 5, 4, 1,
               channel_style(2 * depth + 5, 4, depth), 0, 0);
  endtask

  // Assert the fabric reset delay_ps after rising edge edge_index of a write,
  // counted from its address edge, and hold it for the minimum length. A read
  // waits behind the write and must never be sampled.
  task automatic cut_trial(string name, bit at_release, logic [7:0] address, logic [31:0] data,
                           int edge_index, int delay_ps, int expect_response, string expect_trace);
    ahb_op_t cut;

    note($sformatf("fabric reset %s", name));
    if (at_release) fabric_reset_pulse(16);
    else @(negedge fabric_clk);
    ahb_ops.delete();
    ahb_add_write(address, data, expect_response);
    ahb_add_read(REG_OMEGA, EXPECT_ABANDONED);
    fork
      ahb_execute(1);
      begin
        @(posedge fabric_clk);
        repeat (edge_index) @(posedge fabric_clk);
        #(delay_ps * 1ps);
        fabric_rst_n = 1'b0;
        repeat (16) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        shadow_reset();
      end
    join
    cut = ahb_ops[0];
    if (trace_text(cut) != expect_trace)
      fail($sformatf("fabric reset %s: the write saw (%s), expected (%s)", name, trace_text(cut),
                     expect_trace));
    check_after_release($sformatf("after the fabric reset %s", name));
  endtask

  // A write that would be taken is cut in its wait state. Were it taken,
  // ENABLE would be high for two fabric cycles before the registers behind
  // the front end reset, long enough for the core to start a run.
  task automatic test_ahb_reset_wait();
    wait_ready();
    cut_trial("in the wait state of an ENABLE write", 0, REG_CONTROL, 32'h1, 0, 1250, EXPECT_ABANDONED,
              "00");
    cut_trial("just after the address edge of an ENABLE write", 0, REG_CONTROL, 32'h1, 0, 50,
              EXPECT_ABANDONED, "00");
    cut_trial("just before the decision edge of an ENABLE write", 0, REG_CONTROL, 32'h1, 0, 2450,
              EXPECT_ABANDONED, "00");
    cut_trial("in the wait state of an OMEGA write", 0, REG_OMEGA, 32'h321, 0, 900, EXPECT_ABANDONED,
              "00");
    cut_trial("in the first wait state of an ENABLE write at R", 1, REG_CONTROL, 32'h1, 0, 1250,
              EXPECT_ABANDONED, "00");
    cut_trial("in the second wait state of an OMEGA write at R", 1, REG_OMEGA, 32'h321, 1, 1250,
              EXPECT_ABANDONED, "00 00");
    run_strips("after the resets in wait states", make_config(2500, -100, 300, 0), 2 * depth + 5, 4, 1,
               channel_style(2 * depth + 5, 4, depth), 0, 0);
  endtask

  // A refused write is cut in either cycle of its ERROR response. In the
  // first the response must turn to OKAY and ready at once; in the second the
  // ERROR completes, and the read behind it is not sampled at that edge.
  task automatic test_ahb_reset_error();
    logic [31:0] narrow;
    narrow = 32'(2 * depth - 1);
    wait_ready();
    cut_trial("in the first ERROR cycle", 0, REG_WIDTH, narrow, 1, 1250, EXPECT_ABANDONED, "00 01");
    cut_trial("just after the first ERROR cycle begins", 0, REG_WIDTH, 32'h0, 1, 50, EXPECT_ABANDONED,
              "00 01");
    cut_trial("in the second ERROR cycle", 0, REG_WIDTH, narrow, 2, 1250, EXPECT_ERROR, "00 01 11");
    cut_trial("just before the second ERROR cycle ends", 0, REG_ROWS, 32'h0, 2, 2450, EXPECT_ERROR,
              "00 01 11");
    cut_trial("in the first ERROR cycle of a write at R", 1, REG_OMEGA, 32'h321, 2, 1250,
              EXPECT_ABANDONED, "00 00 01");
    cut_trial("in the second ERROR cycle of a write at R", 1, REG_CONTROL, 32'h1, 3, 1250, EXPECT_ERROR,
              "00 00 01 11");
    run_strips("after the resets in ERROR responses", make_config(1800, 400, -200, 100), 2 * depth + 5, 4,
               1, channel_style(2 * depth + 5, 4, depth), 0, 0);
  endtask

  // Run progress: counts, run ends, restarts and resets

  // PROGRESS steps through every strip, DONE is set only after the last one.
  task automatic test_progress();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;

    // PROGRESS read three times in four while short strips pass
    width = 2 * depth + 8;
    cfg = make_config(2600, -400, 900, 200);
    note("PROGRESS through 10 strips of one row");
    wait_ready();
    program_run(cfg, width, 1, 10);
    plan_new();
    plan_add(cfg, width, 1, 10, scattered_style(2500));
    strip_limit = 10;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    source_enable = 1;
    watch_run(3, 0, 1, 10, 0, 4);
    finish_run(10, 10);
    clear_enable();
    check_progress(10, "after the run, with ENABLE low");
    engine_done = 1;

    // input gaps and sink stalls
    cfg = make_config(1900, 200, -700, 600);
    note("PROGRESS through 4 strips with gaps and stalls");
    program_run(cfg, 40, 3, 4);
    plan_new();
    plan_add(cfg, 40, 3, 4, channel_style(40, 3, depth));
    strip_limit = 4;
    source_gap_percent = 20;
    sink_stall_percent = 30;
    source_enable = 1;
    watch_run(2, 1, 1, 4, 0, 4);
    sink_stall_percent = 0;
    finish_run(4, 4);
    clear_enable();

    // ENABLE cleared in the last strip: every strip is written, so DONE is set
    cfg = make_config(3100, 0, 300, -300);
    note("ENABLE falls in the last strip");
    plan_new();
    plan_add(cfg, width, 4, 3, channel_style(width, 4, depth));
    strip_limit = 3;
    source_gap_percent = 0;
    program_run(cfg, width, 4, 3);
    wait_ready();
    start_run();
    wait (source_strip == 2 && source_beat >= 2);
    clear_enable();
    wait_idle(run_timeout(0), 1, status);
    check_end_status(status, 0, 1);
    check_progress(3, "ENABLE cleared in the last strip");
    finish_run(3, 3);
  endtask

  // Back-to-back STATUS reads across the end of short runs, started in every
  // phase slice of the clocks and one edge apart in turn: BUSY must not fall
  // before DONE rises.
  task automatic test_run_end();
    lbm_config_t cfg;
    int width;
    width = 2 * depth + 1;
    cfg = make_config(2200, 300, -200, 100);
    wait_ready();
    program_run(cfg, width, 1, 2);
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      for (int skip = 0; skip < 2; skip++) begin
        plan_new();
        plan_add(cfg, width, 1, 2, scattered_style(2000));
        strip_limit = 2;
        source_gap_percent = 0;
        sink_stall_percent = 0;
        source_enable = 1;
        wait_phase(bin);
        watch_run(0, skip, 1, 2, 0, 6);
        finish_run(2, 2, 0);
        clear_enable();
      end
    end
    engine_done = 1;
    engine_strips = 2;
    check_progress(2, "after the watched run ends");
    note($sformatf("run ends watched in %0d phase slices, both edge parities", PHASE_BINS));
  endtask

  // Reads of one register at every second edge after a fabric reset, from R+2
  // (kind bit 0 clear) or R+3, of STATUS (kind bit 1 clear) or PROGRESS. The
  // edges of the first read that shows the core's word and of the last that
  // does not are kept.
  int first_word_shown;
  int first_word_hidden;

  task automatic first_word_trial(int bin, int kind);
    logic [7:0] address;
    logic [31:0] value;
    bit shown;
    bit ok;
    bit is_word;
    int decision;
    address = kind[1] ? REG_PROGRESS : REG_STATUS;
    wait_phase(bin);
    fabric_reset_pulse(16);
    ahb_ops.delete();
    if (kind[0]) begin
      ahb_add(0, REG_CONTROL, TRANS_NONSEQ, 0, SIZE_WORD, 32'h0, EXPECT_OKAY);
      ahb_add(0, REG_CONTROL, TRANS_NONSEQ, 0, SIZE_WORD, 32'h0, EXPECT_OKAY);
    end
    for (int i = 0; i < 6; i++) ahb_add_read(address, EXPECT_OKAY);
    ahb_execute(1);
    shown = 0;
    foreach (ahb_ops[i]) begin
      if (!ahb_ops[i].select) continue;
      value = ahb_ops[i].rdata;
      decision = release_decision(ahb_ops[i]);
      if (address == REG_STATUS) begin
        ok = release_status_ok(decision, value);
        is_word = decision > 3 && value[STATUS_BUSY] === 1'b0;
      end else begin
        ok = release_progress_ok(decision, value);
        is_word = value !== 32'h0;
      end
      if (!ok)
        fail($sformatf("%s reads %h at edge R+%0d after the fabric reset (phase slice %0d)",
                       register_name(address), value, decision, bin));
      if (shown && !is_word)
        fail($sformatf("%s reads %h at edge R+%0d, after the first word had shown", register_name(address),
                       value, decision));
      if (is_word) begin
        shown = 1;
        if (decision < first_word_shown) first_word_shown = decision;
      end else if (decision > first_word_hidden) begin
        first_word_hidden = decision;
      end
    end
    if (!shown) fail($sformatf("no read up to edge R+%0d showed the core's word", decision));
  endtask

  // A fabric reset after a normal run, in every phase slice, with reads at
  // each edge from R+2 to R+13: BUSY reads 1 and DONE and PROGRESS 0 until the
  // first word of the core's state shows.
  task automatic test_first_word();
    int width;
    width = 2 * depth + 1;
    run_strips("before the fabric resets", make_config(2700, 100, 100, -400), width, 2, 3,
               scattered_style(2000), 0, 0);
    first_word_shown = NEVER;
    first_word_hidden = 0;
    for (int bin = 0; bin < PHASE_BINS; bin++)
      for (int kind = 0; kind < 4; kind++) first_word_trial(bin, kind);
    note($sformatf("first word after a fabric reset: shown at R+%0d at the earliest, at every edge from R+%0d on",
                   first_word_shown, first_word_hidden + 1));

    // Writes are refused on the synchronized BUSY alone, so one decided at R+4
    // is taken although STATUS still reads BUSY until the first word.
    for (int bin = 0; bin < PHASE_BINS; bin += 3) begin
      wait_phase(bin);
      fabric_reset_pulse(16);
      ahb_ops.delete();
      for (int i = 0; i < 3; i++) ahb_add(0, REG_CONTROL, TRANS_NONSEQ, 0, SIZE_WORD, 32'h0, EXPECT_OKAY);
      ahb_add_write(REG_OMEGA, 32'h400 + 32'(bin), EXPECT_OKAY);
      ahb_add_read(REG_STATUS, EXPECT_OKAY);
      ahb_execute(1);
      shadow_update(REG_OMEGA, 32'h400 + 32'(bin));
      if (release_decision(ahb_ops[3]) != 4)
        fail($sformatf("bench error: the OMEGA write was decided at R+%0d", release_decision(ahb_ops[3])));
      if (!release_status_ok(release_decision(ahb_ops[4]), ahb_ops[4].rdata))
        fail($sformatf("STATUS reads %h at R+%0d after a write taken at R+4", ahb_ops[4].rdata,
                       release_decision(ahb_ops[4])));
      check_registers("after a write taken at R+4");
    end
    run_strips("after the fabric resets", make_config(1500, -300, 0, 800), width, 2, 2,
               scattered_style(2000), 0, 0);
  endtask

  // Back-to-back runs read at every edge from B+2: DONE reads 0 and PROGRESS
  // never falls from the ENABLE write on, until the new run ends.
  task automatic test_restart();
    lbm_config_t cfg;
    logic [31:0] status;
    int width;
    int beats;
    int strips;

    width = 2 * depth + 1;
    beats = row_beats(width);
    cfg = make_config(2400, 500, 0, -500);
    run_strips("the first run", cfg, width, 2, 3, scattered_style(2500), 0, 0);

    // a new run right behind the last, with each register read at every edge over the four
    for (int trial = 0; trial < 4; trial++) begin
      strips = 4 - trial % 2;
      note($sformatf("run %0d of %0d strips right behind a run that set DONE", trial + 2, strips));
      program_run(cfg, width, 2, strips);
      plan_new();
      plan_add(cfg, width, 2, strips, scattered_style(2500));
      strip_limit = strips;
      source_gap_percent = 0;
      sink_stall_percent = 0;
      source_enable = 1;
      watch_run(1 + trial % 2, trial / 2, 1, strips, 0, 4);
      finish_run(strips, strips, 0);
      clear_enable();
      engine_done = 1;
      engine_strips = strips;
    end

    // ENABLE set again while a stopped run still writes: its count must not show
    for (int trial = 0; trial < 2; trial++) begin
      note("ENABLE set again while the stopped run drains");
      program_run(cfg, width, 2, 4);
      plan_new();
      plan_add(cfg, width, 2, 6, scattered_style(2500));
      strip_limit = 6;
      start_run();
      wait (source_strip == 1 && source_beat >= 1);
      clear_enable();
      stop_deadline = core_cycle + 12;
      restart_strip = 2;
      restart_gap = (depth + 1) * width;
      watch_run(1 + trial, 0, 1, 4, 2, 4);
      finish_run(6, 6, 0);
      clear_enable();
      engine_done = 1;
      engine_strips = 4;
    end

    // a start refused with CONFIG_ERROR leaves DONE and PROGRESS clear
    if (!refuse_start_ready) begin
      note("a start refused with CONFIG_ERROR needs the probe, left out");
      return;
    end
    note("a start refused with CONFIG_ERROR, right behind a run that set DONE");
    plan_new();
    strip_limit = 0;
    source_enable = 0;
    refuse_start = 1;
    watch_run(1, 0, 0, 0, 0, 4);
    read_status(status);
    if (status !== 32'h6)
      fail($sformatf("STATUS reads %h after the refused start, expected READY and CONFIG_ERROR", status));
    check_progress(0, "after the refused start");
    finish_run(0, 0, 0);
    clear_enable();
    run_strips("after the refused start", cfg, width, 2, 2, scattered_style(2500), 0, 0);
  endtask

  // A core reset at each core cycle of two handshake loops after a normal run.
  // Every read shows either the run's DONE and count or the cleared word, and
  // once one shows the cleared word no later one shows the run's.
  task automatic core_reset_loop_trial(int offset, int bin);
    logic [31:0] value;
    bit cleared;
    bit is_cleared;
    int width;
    width = 2 * depth + 1;
    run_strips($sformatf("before the core reset at cycle %0d", offset), make_config(2000 + offset, 0, 0, 0),
               width, 1, 2, scattered_style(2000), 0, 0);
    wait_phase(bin);
    ahb_ops.delete();
    for (int i = 0; i < 20; i++) ahb_add_read(i % 2 == 0 ? REG_STATUS : REG_PROGRESS, EXPECT_OKAY);
    fork
      ahb_execute(1);
      begin
        repeat (offset + 4) @(negedge core_clk);
        core_reset_pulse(16);
      end
    join
    cleared = 0;
    foreach (ahb_ops[i]) begin
      value = ahb_ops[i].rdata;
      if (ahb_ops[i].address == REG_STATUS) begin
        if (value[STATUS_BUSY] !== 1'b0 || value[STATUS_CONFIG_ERROR] !== 1'b0 ||
            value[STATUS_FRAME_ERROR] !== 1'b0 || value[31:5] !== '0)
          fail($sformatf("core reset at cycle %0d: STATUS reads %h", offset, value));
        is_cleared = value[STATUS_DONE] === 1'b0;
      end else begin
        if (value !== 32'h0 && value !== 32'h2)
          fail($sformatf("core reset at cycle %0d: PROGRESS reads %h, expected 2 or 0", offset, value));
        is_cleared = value === 32'h0;
      end
      if (cleared && !is_cleared)
        fail($sformatf("core reset at cycle %0d: %s reads %h after a read showed the cleared word", offset,
                       register_name(ahb_ops[i].address), value));
      cleared |= is_cleared;
    end
    if (!cleared) fail($sformatf("core reset at cycle %0d: no read showed the cleared word", offset));
    wait_ready();
  endtask

  // A core reset while strips are counted: PROGRESS rises, then reads 0.
  task automatic core_reset_run_trial(int offset);
    lbm_config_t cfg;
    logic [31:0] value;
    int last;
    bit cleared;
    int width;
    width = 2 * depth + 8;
    cfg = make_config(2500, 100, 0, 0);
    note($sformatf("core reset %0d cycles after strip 1 was written", offset));
    program_run(cfg, width, 2, 6);
    plan_new();
    plan_add(cfg, width, 2, 6, scattered_style(2500));
    strip_limit = 6;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    wait_ready();
    start_run();
    wait (out_strip >= 1);
    @(negedge fabric_clk);
    ahb_ops.delete();
    for (int i = 0; i < 24; i++) ahb_add_read(i % 2 == 0 ? REG_PROGRESS : REG_STATUS, EXPECT_OKAY);
    fork
      ahb_execute(1);
      begin
        repeat (offset) @(negedge core_clk);
        core_reset_pulse(16);
      end
    join
    last = 0;
    cleared = 0;
    foreach (ahb_ops[i]) begin
      value = ahb_ops[i].rdata;
      if (ahb_ops[i].address == REG_STATUS) begin
        if (value[STATUS_DONE] !== 1'b0 || value[31:5] !== '0)
          fail($sformatf("core reset in a run: STATUS reads %h", value));
        continue;
      end
      if ($isunknown(value) || (cleared && value !== 32'h0) || (!cleared && value !== 32'h0 && int'(value) < last))
        fail($sformatf("core reset in a run: PROGRESS reads %h after %0d", value, last));
      else if (value === 32'h0 && last > 0)
        cleared = 1;
      last = int'(value);
    end
    if (last != 0) fail($sformatf("core reset in a run: PROGRESS still reads %0d", last));
    clear_enable();
    wait_ready();
  endtask

  // A fabric reset while strips are counted, in a given phase slice. PROGRESS
  // reads 0 until the first word, then the core's count, which goes on while
  // the engine finishes its strip.
  task automatic fabric_reset_run_trial(int bin);
    lbm_config_t cfg;
    logic [31:0] status;
    logic [31:0] value;
    int decision;
    int written;
    int settled;
    int width;
    width = 2 * depth + 8;
    cfg = make_config(2100, -100, 400, 0);
    note($sformatf("fabric reset in a run, phase slice %0d", bin));
    program_run(cfg, width, 2, 16);
    plan_new();
    plan_add(cfg, width, 2, 16, scattered_style(2500));
    strip_limit = 16;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    wait_ready();
    start_run();
    wait (out_strip >= 2);
    wait_phase(bin);
    stop_deadline = core_cycle + 60;
    fabric_reset_pulse(16);
    ahb_ops.delete();
    for (int i = 0; i < 16; i++) ahb_add_read(i % 2 == 0 ? REG_STATUS : REG_PROGRESS, EXPECT_OKAY);
    ahb_execute(1);
    foreach (ahb_ops[i]) begin
      value = ahb_ops[i].rdata;
      decision = release_decision(ahb_ops[i]);
      if (ahb_ops[i].address == REG_STATUS) begin
        if (value !== (decision <= 3 ? 32'h1 : 32'h5))
          fail($sformatf("fabric reset in a run: STATUS reads %h at edge R+%0d", value, decision));
        continue;
      end
      written = strips_written(ahb_ops[i].decided, 0);
      settled = strips_written(ahb_ops[i].decided, READ_AGE_CYCLES + 1);
      if (value === 32'h0 && decision < FIRST_WORD_LATEST) continue;
      if (decision < FIRST_WORD_EARLIEST || $isunknown(value) || int'(value) > written || int'(value) < settled)
        fail($sformatf("fabric reset in a run: PROGRESS reads %h at edge R+%0d with %0d strips written",
                       value, decision, written));
    end
    wait_idle(run_timeout(0), 0, status);
    check_end_status(status, 0, 0);
    check_progress(started_strips, "after the fabric reset in a run");
    finish_run(3, 15);
    check_registers("after the fabric reset in a run");
  endtask

  // Both resets at their minimum length after a normal run: reads from R show
  // BUSY until the first word, and DONE and PROGRESS clear throughout.
  task automatic both_resets_trial();
    logic [31:0] value;
    int decision;
    int width;
    width = 2 * depth + 1;
    run_strips("before both resets", make_config(3000, 0, 0, 0), width, 1, 2, scattered_style(2000), 0, 0);
    fork
      core_reset_pulse(16);
      fabric_reset_pulse(16);
    join
    ahb_ops.delete();
    for (int i = 0; i < 10; i++) ahb_add_read(i % 2 == 0 ? REG_STATUS : REG_PROGRESS, EXPECT_OKAY);
    ahb_execute(1);
    foreach (ahb_ops[i]) begin
      value = ahb_ops[i].rdata;
      decision = release_decision(ahb_ops[i]);
      if (ahb_ops[i].address == REG_PROGRESS) begin
        if (value !== 32'h0) fail($sformatf("both resets: PROGRESS reads %h at edge R+%0d", value, decision));
      end else if (value[STATUS_DONE] !== 1'b0 || value[31:5] !== '0 ||
                   (decision < FIRST_WORD_EARLIEST && value[STATUS_BUSY] !== 1'b1) ||
                   (decision >= FIRST_WORD_LATEST && value[STATUS_BUSY] !== 1'b0)) begin
        fail($sformatf("both resets: STATUS reads %h at edge R+%0d", value, decision));
      end
    end
    wait_ready();
  endtask

  task automatic test_handshake_reset();
    for (int offset = 0; offset < 40; offset++) core_reset_loop_trial(offset, offset % PHASE_BINS);
    for (int offset = 0; offset < 12; offset++) core_reset_loop_trial(8 + offset, offset % 4);
    for (int offset = 0; offset < 4; offset++) core_reset_run_trial(7 * offset);
    for (int bin = 0; bin < PHASE_BINS; bin++) fabric_reset_run_trial(bin);
    both_resets_trial();
    run_strips("after the resets in the handshake", make_config(2300, 100, 200, 300), 2 * depth + 5, 4, 2,
               channel_style(2 * depth + 5, 4, depth), 5, 5);
  endtask

  // Main

  task automatic init_bench();
    $timeformat(-9, 3, " ns", 0);
    test_name = plusarg_test();
    seed = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = default_fabric_phase() + 1;
    rng_data = new(seed);
    rng_core = new(seed * 31 + 7);
    rng_fabric = new(seed * 131 + 11);
    depth = 0;
    error_count = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_reset_length = 0;
    core_armed = 0;
    core_quiet = 0;
    core_reset_window = 0;
    partners_reset = 1;
    fabric_reset_edges = 0;
    fabric_release_edges = 0;
    fabric_armed = 0;
    sample_s_tready = 1'b0;
    sample_m_tvalid = 1'b0;
    sample_m_tdata = '0;
    sample_m_tkeep = '0;
    sample_m_tlast = 1'b0;
    sample_bus_out = '0;
    sample_core_rst_n = 1'b0;
    sample_s_tvalid = 1'b0;
    sample_s_tlast = 1'b0;
    sample_m_tready = 1'b0;
    core_accepted = 0;
    source_enable = 0;
    source_gap_percent = 0;
    sink_stall_percent = 0;
    sink_freeze = 0;
    out_pending = 0;
    out_held_data = '0;
    out_held_keep = '0;
    out_held_last = 1'b0;
    out_row_error = 0;
    out_row_seen.delete();
    run_open = 0;
    bad_tlast_time = 0;
    first_beat_time = 0;
    plan_new();
    out_beats_total = 0;
    foreach (bus_history[i]) bus_history[i] = '0;
    bus_check_from = NEVER;
    bus_change_period = 1;
    ahb_ops.delete();
    ahb_requests = 0;
    ahb_completions = 0;
    ahb_request_now = 0;
    registers_requests = 0;
    registers_completions = 0;
    status_requests = 0;
    status_completions = 0;
    idle_requests = 0;
    idle_completions = 0;
    idle_status = '0;
    run_requests = 0;
    run_completions = 0;
    monitor_readyout = 1'b1;
    monitor_resp = 1'b0;
    monitor_rdata = '0;
    monitor_hready = 1'b1;
    monitor_sel = 1'b0;
    monitor_trans = TRANS_IDLE;
    monitor_write = 1'b0;
    monitor_rst_n = 1'b0;
    monitor_cycle = CYCLE_IDLE;
    monitor_second_wait = 0;
    monitor_read = 0;
    for (int i = 0; i < REGISTERS; i++) shadow[i] = 32'h0;

    // inputs
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_size = SIZE_WORD;
    ahb_wdata = '0;
    other_slave_wait = 1'b0;
    result_bus_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic read_depth();
    logic [31:0] value;
    reg_read(REG_DEPTH, EXPECT_OKAY, value);
    if ($isunknown(value) || value[31:4] != 0 || value[3:0] < 1) begin
      fail($sformatf("DEPTH reads %h", value));
      depth = 8;
    end else begin
      depth = int'(value[3:0]);
    end
    shadow_reset();
    note($sformatf("DEPTH reads %0d", depth));
  endtask

  function automatic int watchdog_ns();
    int limit;
    limit = 100_000;
    if ($value$plusargs("watchdog_ns=%d", limit)) begin end
    return limit;
  endfunction

  initial begin : watchdog
    #(watchdog_ns() * 1ns);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish(0);
  end

  task automatic run_test(string name);
    if (name == "workload") test_workload();
    else if (name == "stalls") test_stalls();
    else if (name == "tlast") test_tlast();
    else if (name == "core_reset") test_core_reset();
    else if (name == "fabric_reset") test_fabric_reset();
    else if (name == "resets") test_resets();
    else if (name == "illegal_config") test_illegal_config();
    else if (name == "limits") test_limits();
    else if (name == "enable") test_enable();
    else if (name == "boundaries") test_boundaries();
    else if (name == "ahb_reset_release") test_ahb_reset_release();
    else if (name == "ahb_reset_wait") test_ahb_reset_wait();
    else if (name == "ahb_reset_error") test_ahb_reset_error();
    else if (name == "progress") test_progress();
    else if (name == "run_end") test_run_end();
    else if (name == "first_word") test_first_word();
    else if (name == "restart") test_restart();
    else if (name == "handshake_reset") test_handshake_reset();
    else fail($sformatf("no test named %s", name));
  endtask

  initial begin : main
    string names[$];
    init_bench();
    note($sformatf("test %s, seed %0d, fabric phase %0d ps", test_name, seed, default_fabric_phase()));
    if (test_name == "resets") initial_resets(16, 16);
    else initial_resets(24, 20);
    read_depth();

    split_names(test_name, names);
    if (names.size() == 0) fail("no test named");
    foreach (names[i]) begin
      note($sformatf("test %s", names[i]));
      run_test(names[i]);
    end

    repeat (10) @(negedge fabric_clk);
    note($sformatf("%0d core cycles, %0d fabric cycles", core_cycle, fabric_cycle));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish(0);
  end

endmodule
