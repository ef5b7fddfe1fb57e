// Run-progress ECO logic

// The ECO's new cells, written against the nets of release 1.2's routed top.
// A register's output is taken from its QN pin. Each submodule holds the
// registers of the RTL module of the same instance name, so that the new
// registers take the patched RTL's names. The outputs *_d replace the D-pin
// nets named *_d_base.

module progress_eco (
  input  logic        core_clock,
  input  logic        fabric_clock,

  // Resets: the synchronizers' outputs, active high at QN, and HRESETn
  input  logic        core_reset,
  input  logic        fabric_reset,
  input  logic        bus_reset_n,

  // Write stream
  input  logic        m_axis_tvalid_n,
  input  logic        m_axis_tlast_n,
  input  logic        m_axis_tready,

  // Run control
  input  logic [15:0] rows_last_n,
  input  logic [2:0]  state_n,
  input  logic        copy_load,
  input  logic [15:0] run_strips_n,
  input  logic        frame_error_n,
  input  logic        busy_n,

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic        ahb_trans1,
  input  logic        ahb_ready,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [7:0]  ahb_addr,
  input  logic        ahb_wdata0,
  input  logic        ahb_readyout_n,
  input  logic        ahb_resp_n,
  input  logic        phase_write_n,
  input  logic        phase_refused_n,
  input  logic [3:0]  phase_index_n,
  input  logic        control_enable_n,
  input  logic        ready_sync_n,
  input  logic        start_pending_n,
  input  logic        readyout_d_base,
  input  logic        resp_d_base,
  input  logic [15:0] rdata_d_base,
  output logic        readyout_d,
  output logic        resp_d,
  output logic [15:0] rdata_d
);

  logic        strip_end;
  logic        progress_request;
  logic        progress_acknowledge;
  logic        progress_busy;
  logic        progress_done;
  logic [15:0] progress_strips;

  progress_eco_writer u_writer (
    .clock(core_clock),
    .reset(core_reset),
    .m_axis_tvalid_n(m_axis_tvalid_n),
    .m_axis_tlast_n(m_axis_tlast_n),
    .m_axis_tready(m_axis_tready),
    .rows_last_n(rows_last_n),
    .strip_end(strip_end)
  );

  progress_eco_core u_run_control (
    .clock(core_clock),
    .reset(core_reset),
    .state_n(state_n),
    .copy_load(copy_load),
    .run_strips_n(run_strips_n),
    .frame_error_n(frame_error_n),
    .busy_n(busy_n),
    .strip_end(strip_end),
    .progress_request(progress_request),
    .progress_acknowledge(progress_acknowledge),
    .progress_busy(progress_busy),
    .progress_done(progress_done),
    .progress_strips(progress_strips)
  );

  progress_eco_fabric u_config (
    .clock(fabric_clock),
    .reset(fabric_reset),
    .bus_reset_n(bus_reset_n),
    .ahb_sel(ahb_sel),
    .ahb_trans1(ahb_trans1),
    .ahb_ready(ahb_ready),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_addr(ahb_addr),
    .ahb_wdata0(ahb_wdata0),
    .ahb_readyout_n(ahb_readyout_n),
    .ahb_resp_n(ahb_resp_n),
    .phase_write_n(phase_write_n),
    .phase_refused_n(phase_refused_n),
    .phase_index_n(phase_index_n),
    .control_enable_n(control_enable_n),
    .ready_sync_n(ready_sync_n),
    .start_pending_n(start_pending_n),
    .readyout_d_base(readyout_d_base),
    .resp_d_base(resp_d_base),
    .rdata_d_base(rdata_d_base),
    .readyout_d(readyout_d),
    .resp_d(resp_d),
    .rdata_d(rdata_d),
    .progress_request(progress_request),
    .core_progress_acknowledge(progress_acknowledge),
    .core_progress_busy(progress_busy),
    .core_progress_done(progress_done),
    .core_progress_strips(progress_strips)
  );

endmodule

// Writer: rows accepted within the strip
module progress_eco_writer (
  input  logic        clock,
  input  logic        reset,
  input  logic        m_axis_tvalid_n,
  input  logic        m_axis_tlast_n,
  input  logic        m_axis_tready,
  input  logic [15:0] rows_last_n,
  output logic        strip_end
);

  logic [15:0] rows_last;
  logic [15:0] row;
  logic        row_accepted;

  assign rows_last = ~rows_last_n;

  assign row_accepted = !m_axis_tvalid_n && m_axis_tready && !m_axis_tlast_n;

  always_ff @(posedge clock) begin
    if (reset) begin
      row <= '0;
      strip_end <= 1'b0;
    end else begin
      strip_end <= row_accepted && (row == rows_last);
      if (row_accepted) begin
        row <= (row == rows_last) ? '0 : row + 1'b1;
      end
    end
  end

endmodule

// Run control: strip count, DONE and the held word
module progress_eco_core (
  input  logic        clock,
  input  logic        reset,
  input  logic [2:0]  state_n,
  input  logic        copy_load,
  input  logic [15:0] run_strips_n,
  input  logic        frame_error_n,
  input  logic        busy_n,
  input  logic        strip_end,
  input  logic        progress_request,
  output logic        progress_acknowledge,
  output logic        progress_busy,
  output logic        progress_done,
  output logic [15:0] progress_strips
);

  // RUN_DRAIN and RUN_IDLE of the run control's state machine
  localparam logic [2:0] STATE_DRAIN = 3'd4;
  localparam logic [2:0] STATE_IDLE = 3'd0;

  logic        drain_last;
  logic        run_ended;
  logic [15:0] strip_count;
  logic        done;
  logic        progress_request_sync;

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_last <= 1'b0;
    end else begin
      drain_last <= ~state_n == STATE_DRAIN;
    end
  end

  assign run_ended = drain_last && (~state_n == STATE_IDLE);

  always_ff @(posedge clock) begin
    if (reset) begin
      strip_count <= '0;
      done <= 1'b0;
    end else if (copy_load) begin
      strip_count <= '0;
      done <= 1'b0;
    end else begin
      strip_count <= strip_count + 16'(strip_end);
      if (run_ended && (strip_count == ~run_strips_n) && frame_error_n) begin
        done <= 1'b1;
      end
    end
  end

  synchronizer #(.WIDTH(1)) u_progress_request_sync (
    .clock(clock),
    .async_in(progress_request),
    .sync_out(progress_request_sync)
  );

  always_ff @(posedge clock) begin
    progress_acknowledge <= progress_request_sync;
    if (progress_request_sync != progress_acknowledge) begin
      progress_busy <= !busy_n || drain_last;
      progress_done <= done;
      progress_strips <= strip_count;
    end
  end

endmodule

// Configuration registers: request, copy, PROGRESS decode and read terms
module progress_eco_fabric (
  input  logic        clock,
  input  logic        reset,
  input  logic        bus_reset_n,
  input  logic        ahb_sel,
  input  logic        ahb_trans1,
  input  logic        ahb_ready,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [7:0]  ahb_addr,
  input  logic        ahb_wdata0,
  input  logic        ahb_readyout_n,
  input  logic        ahb_resp_n,
  input  logic        phase_write_n,
  input  logic        phase_refused_n,
  input  logic [3:0]  phase_index_n,
  input  logic        control_enable_n,
  input  logic        ready_sync_n,
  input  logic        start_pending_n,
  input  logic        readyout_d_base,
  input  logic        resp_d_base,
  input  logic [15:0] rdata_d_base,
  output logic        readyout_d,
  output logic        resp_d,
  output logic [15:0] rdata_d,
  output logic        progress_request,
  input  logic        core_progress_acknowledge,
  input  logic        core_progress_busy,
  input  logic        core_progress_done,
  input  logic [15:0] core_progress_strips
);

  localparam logic [3:0] INDEX_CONTROL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_PROGRESS = 4'd10;

  logic        address_progress;
  logic        phase_progress;
  logic        progress_read;
  logic [3:0]  phase_index;
  logic        decide;
  logic        start_write;
  logic        read_taken;
  logic        progress_taken;
  logic        progress_acknowledge_sync;
  logic        progress_acknowledge_last;
  logic        progress_take;
  logic        progress_valid;
  logic        progress_stale;
  logic        progress_fresh;
  logic        progress_busy;
  logic        progress_done;
  logic [15:0] progress_strips;
  logic        progress_shown;
  logic [15:0] read_extra;

  // Note a word read of PROGRESS in the address phase
  assign address_progress = (ahb_addr[7:6] == 2'b00) && (ahb_addr[1:0] == 2'b00)
                            && (ahb_addr[5:2] == INDEX_PROGRESS) && (ahb_size == 3'd2) && !ahb_write;

  always_ff @(posedge clock) begin
    if (!bus_reset_n) begin
      phase_progress <= 1'b0;
    end else if (!ahb_readyout_n && ahb_sel && ahb_trans1 && ahb_ready) begin
      phase_progress <= address_progress;
    end
  end

  // Decision edge of a transfer, and a write that sets ENABLE
  assign phase_index = ~phase_index_n;
  assign decide = bus_reset_n && !reset && ahb_readyout_n && ahb_resp_n;
  assign start_write = decide && !phase_write_n && phase_refused_n && (phase_index == INDEX_CONTROL)
                       && ahb_wdata0 && control_enable_n && !ready_sync_n;
  assign read_taken = decide && phase_write_n && phase_refused_n;
  assign progress_read = phase_progress && phase_write_n;
  assign progress_taken = decide && progress_read;

  // Request and copy
  synchronizer #(.WIDTH(1)) u_progress_acknowledge_sync (
    .clock(clock),
    .async_in(core_progress_acknowledge),
    .sync_out(progress_acknowledge_sync)
  );

  always_ff @(posedge clock) begin
    progress_acknowledge_last <= progress_acknowledge_sync;
  end

  assign progress_take = progress_acknowledge_sync != progress_acknowledge_last;

  always_ff @(posedge clock) begin
    if (progress_take) begin
      progress_busy <= core_progress_busy;
      progress_done <= core_progress_done;
      progress_strips <= core_progress_strips;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      progress_request <= 1'b0;
      progress_valid <= 1'b0;
      progress_stale <= 1'b0;
      progress_fresh <= 1'b0;
    end else begin
      if (progress_acknowledge_sync == progress_request) begin
        progress_request <= !progress_request;
      end
      if (progress_take) begin
        progress_valid <= 1'b1;
      end
      if (start_write) begin
        progress_stale <= 1'b1;
        progress_fresh <= 1'b0;
      end else if (progress_take && progress_fresh) begin
        progress_stale <= 1'b0;
        progress_fresh <= 1'b0;
      end else if (progress_stale && start_pending_n && (progress_acknowledge_sync == progress_request)) begin
        progress_fresh <= 1'b1;
      end
    end
  end

  // Accept a read of PROGRESS: OKAY in place of ERROR, and its word in place
  // of the read data. Add STATUS[4] and the word's BUSY to a read of STATUS.
  assign progress_shown = progress_valid && !progress_stale;
  assign readyout_d = readyout_d_base || progress_taken;
  assign resp_d = resp_d_base && !progress_taken;

  always_comb begin
    read_extra = '0;
    if (phase_index == INDEX_STATUS) begin
      read_extra[0] = !progress_valid || progress_busy;
      read_extra[4] = progress_shown && progress_done;
    end
  end

  assign rdata_d = progress_taken ? (progress_shown ? progress_strips : '0)
                                  : (rdata_d_base | (read_taken ? read_extra : '0));

endmodule
