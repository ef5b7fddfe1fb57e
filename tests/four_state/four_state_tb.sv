// Four-state reset bench of the top

`timescale 1ns/1ps

module four_state_tb;
  import lbm_pkg::*;

  localparam real CORE_HALF = 0.4715;
  localparam real FABRIC_HALF = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int WIDTH = 17;
  localparam int ROWS = 3;
  localparam int ROW_BEATS = (SITE_BITS * WIDTH + STREAM_BITS - 1) / STREAM_BITS;
  localparam int MIN_CORE_CYCLES = 500;
  localparam int RUN_LIMIT = 4000;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] WIDTH_REGISTER = 8'h18;
  localparam logic [7:0] ROWS_REGISTER = 8'h1C;
  localparam int DEPTH_REGISTER = 'h24;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [STREAM_BITS-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [STREAM_BITS-1:0] m_axis_tdata;
  logic [STREAM_BYTES-1:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;

  logic ahb_sel = 1'b0;
  logic [7:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;

  logic [RESULT_BUS_BITS-1:0] result_bus_in = '0;
  logic [RESULT_BUS_BITS-1:0] result_bus_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit judging;
  int unknown_by_output [string];
  realtime last_unknown [string];
  int unknown_scan_out;
  bit in_data_phase;
  bit read_phase;
  int core_samples;
  int fabric_samples;
  int unknown_core;
  int unknown_fabric;
  int unknown_at_start;
  int beats_out;
  int reads;

  assign ahb_ready = ahb_readyout;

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
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // Hold each reset for its minimum length from time zero
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    $display("four-state: core reset released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
    $display("four-state: fabric reset released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
  end

  // Count the outputs that are unknown before any reset has acted
  initial begin
    #0.1;
    unknown_at_start = $countbits({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, ahb_rdata,
                                   result_bus_out, ahb_readyout, ahb_resp}, 'x, 'z);
    $display("four-state: %0d output bits unknown at the start", unknown_at_start);
  end

  // Drive new bus data each core cycle
  always @(negedge core_clk) begin
    for (int word = 0; word < (RESULT_BUS_BITS + 31) / 32; word++) begin
      result_bus_in[word * 32 +: 32] <= $urandom;
    end
  end

  // Judge the core side between the edges, after the inputs have settled
  always @(negedge core_clk) begin
    #0.1;
    if (judging) begin
      core_samples++;
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("m_axis_tkeep", ^m_axis_tkeep);
      check_known("result_bus_out", ^result_bus_out);
      // The chains' last flops reach scan_out, which only shift mode reads
      // and no reset clears, so it is counted and not judged
      if ($isunknown(scan_out)) unknown_scan_out++;
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdata while valid", ^m_axis_tdata);
        if (m_axis_tready) beats_out++;
      end
    end
  end

  // Judge the fabric side, read data only in a read's data phase
  always @(negedge fabric_clk) begin
    #0.1;
    if (judging) begin
      fabric_samples++;
      check_known("ahb_readyout", ahb_readyout);
      check_known("ahb_resp", ahb_resp);
      if (in_data_phase && read_phase && ahb_readyout === 1'b1) begin
        check_known("ahb_rdata in a read's data phase", ^ahb_rdata);
      end
    end
  end

  // Count an unknown output and name its first few samples
  function automatic void check_known(string name, logic value);
    if (!$isunknown(value)) return;
    if (!unknown_by_output.exists(name)) begin
      $display("four-state: %s first unknown at %0.3f ns", name, $realtime);
    end
    unknown_by_output[name]++;
    last_unknown[name] = $realtime;
    if (name.substr(0, 0) == "a") unknown_fabric++;
    else unknown_core++;
    if (unknown_core + unknown_fabric <= 10) $error("four-state: %s is unknown at %0.3f ns", name, $realtime);
  endfunction

  // Make one AHB-Lite transfer, the address phase and then the data phase
  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
    @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = 3'd2;
    @(negedge fabric_clk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    in_data_phase = 1'b1;
    read_phase = !write;
    #0.2;
    while (ahb_readyout !== 1'b1) begin
      @(negedge fabric_clk);
      #0.2;
    end
    read_data = ahb_rdata;
    response = ahb_resp;
    @(posedge fabric_clk);
    in_data_phase = 1'b0;
    if (!write) reads++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    ahb_transfer(1'b1, address, data, ignored, response);
    if (response !== 1'b0) $error("four-state: write of %h to %h refused", data, address);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, '0, data, response);
    if (response !== 1'b0) $error("four-state: read of %h refused", address);
  endtask

  // Send one input row of known sites, with TLAST on its last beat
  task automatic send_row();
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == ROW_BEATS - 1;
      for (int word = 0; word < STREAM_BITS / 32; word++) begin
        s_axis_tdata[word * 32 +: 32] = $urandom & 32'h3fff_3fff;
      end
      #0.05;
      while (s_axis_tready !== 1'b1) begin
        @(negedge core_clk);
        #0.05;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int polls;
    int waited;

    wait (core_rst_n && fabric_rst_n);
    judging = 1'b1;
    $display("four-state: judging every output from %0.3f ns", $realtime);

    // Start transfers once the synchronized fabric reset has let go
    repeat (4) @(negedge fabric_clk);

    // Read every register once
    for (int offset = 0; offset <= DEPTH_REGISTER; offset += 4) begin
      read_register(8'(offset), value);
      $display("four-state: register %h reads %h", 8'(offset), value);
    end
    polls = 0;
    do begin
      read_register(STATUS, value);
      polls++;
    end while (value[2] !== 1'b1 && polls < 100);
    $display("four-state: STATUS %h after %0d reads", value, polls);
    if (value[2] !== 1'b1) $error("four-state: READY never set");

    write_register(WIDTH_REGISTER, WIDTH);
    write_register(ROWS_REGISTER, ROWS);
    write_register(CONTROL, 32'h1);
    $display("four-state: run of one %0d x %0d strip started at %0.3f ns", WIDTH, ROWS, $realtime);
    for (int row = 0; row < ROWS; row++) send_row();
    write_register(CONTROL, 32'h0);

    waited = 0;
    do begin
      read_register(STATUS, value);
      waited++;
    end while (value[0] !== 1'b0 && waited < RUN_LIMIT / 8);
    $display("four-state: STATUS %h at %0.3f ns, %0d output beats", value, $realtime, beats_out);
    if (value[0] !== 1'b0) $error("four-state: the run did not end");
    if (beats_out == 0) $error("four-state: the run wrote no beat");

    while (core_samples < MIN_CORE_CYCLES) @(negedge core_clk);
    repeat (2) @(negedge fabric_clk);

    $display("four-state: %0d core and %0d fabric cycles judged, %0d AHB reads, %0d unknown samples",
             core_samples, fabric_samples, reads, unknown_core + unknown_fabric);
    foreach (unknown_by_output[name]) begin
      $display("four-state: %s unknown in %0d samples, last at %0.3f ns", name, unknown_by_output[name],
               last_unknown[name]);
    end
    $display("four-state: scan_out unknown in %0d of %0d core samples, not judged", unknown_scan_out, core_samples);
    if (unknown_at_start == 0) $error("four-state: the outputs started known, so the start was not unknown");
    if (unknown_core + unknown_fabric == 0 && unknown_at_start > 0 && beats_out > 0 && value[0] === 1'b0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "four-state: the run failed its checks");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("FOUR-STATE FAIL");
    $fatal(1, "four-state: watchdog at %0.3f ns", $realtime);
  end

endmodule
