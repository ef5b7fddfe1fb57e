// Core run control

module run_control
  import lbm_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int LAG_BITS = $clog2(DEPTH * (MAX_WIDTH + 1) + 1)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  // Fabric registers, static while ENABLE is high
  input  logic                   control_enable,
  input  logic [OMEGA_BITS-1:0]  config_omega,
  input  logic [POP_BITS-1:0]    config_rho_in,
  input  logic [POP_BITS-1:0]    config_ux_in,
  input  logic [POP_BITS-1:0]    config_uy_in,
  input  logic [7:0]             config_width,
  input  logic [15:0]            config_rows,
  input  logic [15:0]            config_strips,

  // Status back to the fabric, each from a register
  output logic                   busy,
  output logic                   ready,
  output logic                   config_error,
  output logic                   frame_error,
  output logic                   start_acknowledge,

  // Run copy for the tiles
  output logic [OMEGA_BITS-1:0]  run_omega,
  output logic [POP_BITS-1:0]    run_rho_in,
  output logic [POP_BITS-1:0]    run_ux_in,
  output logic [POP_BITS-1:0]    run_uy_in,

  // Feeder and writer
  output logic                   run_start,
  output logic                   run_enable,
  output logic [COLUMN_BITS-1:0] width_last,
  output logic [15:0]            rows_last,
  output logic [15:0]            strips_last,
  output logic [6:0]             beats_last,
  output logic [LAG_BITS-1:0]    lag_sites,
  output logic [COLUMN_BITS-1:0] kept_last,
  input  logic                   frame_mismatch,
  input  logic                   flush_done,
  input  logic                   credits_full,
  input  logic                   writer_idle,

  // Run progress: the writer's strip end, and the word that the fabric side
  // requests by a toggle handshake
  input  logic                   strip_end,
  input  logic                   progress_request,
  output logic                   progress_acknowledge,
  output logic                   progress_busy,
  output logic                   progress_done,
  output logic [15:0]            progress_strips
);

  // Cycles from the feeder's decision to issue a site to that site's release
  // at the last tile's output, with the feeder's and writer's own registers
  localparam int DRAIN_CYCLES = DEPTH * TILE_LATENCY + 4;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam int COPY_CYCLES = 3;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_COPY,
    RUN_CHECK,
    RUN_ACTIVE,
    RUN_DRAIN
  } run_state_t;

  logic                  enable_sync;
  logic [1:0]            sample_valid;
  logic                  enable_valid;
  logic                  enable_high;
  logic                  enable_low;
  logic                  seen_low;
  run_state_t            state;
  logic [1:0]            copy_count;
  logic                  copy_held;
  logic                  copy_load;
  logic                  copy_clock;
  logic [7:0]            run_width;
  logic [15:0]           run_rows;
  logic [15:0]           run_strips;
  logic                  config_valid;
  logic [14:0]           row_bits;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drain_last;
  logic                  run_ended;
  logic [15:0]           strip_count;
  logic                  done;
  logic                  progress_request_sync;

  // Synchronize ENABLE; its flops have no reset, so a shift register marks
  // when they hold samples taken since this domain's reset
  synchronizer #(.WIDTH(1)) u_enable_sync (
    .clock(clock),
    .async_in(control_enable),
    .sync_out(enable_sync)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[0], 1'b1};
    end
  end

  assign enable_valid = sample_valid[1];
  assign enable_high = enable_valid && enable_sync;
  assign enable_low = enable_valid && !enable_sync;
  // Stop at the next strip boundary once ENABLE has been seen low in this run,
  // even if it is high again by then, so that a short clear is never lost
  assign run_enable = enable_high && !seen_low;

  // Note ENABLE low once since reset (READY) and since the last start
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
      seen_low <= 1'b0;
    end else begin
      if (enable_low) begin
        ready <= 1'b1;
      end
      if (copy_load) begin
        seen_low <= 1'b0;
      end else if (enable_low) begin
        seen_low <= 1'b1;
      end
    end
  end

  // Copy the registers at a start
  assign copy_load = (state == RUN_IDLE) && enable_high && seen_low;

  clock_gate u_copy_gate (
    .clock(clock),
    .enable(copy_load),
    .test_enable(test_enable),
    .gated_clock(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    run_omega <= config_omega;
    run_rho_in <= config_rho_in;
    run_ux_in <= config_ux_in;
    run_uy_in <= config_uy_in;
    run_width <= config_width;
    run_rows <= config_rows;
    run_strips <= config_strips;
  end

  // Check the copy
  assign config_valid = (run_width >= 8'(2 * DEPTH + 1)) && (run_width <= 8'(MAX_WIDTH))
                        && (run_rows != '0) && (run_strips != '0);
  assign run_start = (state == RUN_CHECK) && config_valid;
  assign row_bits = 15'(run_width) * 15'(SITE_BITS) + 15'(STREAM_BITS - 1);

  // Derive the feeder's and writer's figures while the copy settles, so that
  // they are ready when the run starts
  always_ff @(posedge clock) begin
    if (state == RUN_COPY) begin
      width_last <= COLUMN_BITS'(run_width - 1'b1);
      rows_last <= run_rows - 1'b1;
      strips_last <= run_strips - 1'b1;
      beats_last <= 7'((row_bits >> 8) - 1'b1);
    end
  end

  // Derive the last kept column and the cascade's lag from width_last, which
  // holds still through the run
  assign kept_last = width_last - COLUMN_BITS'(DEPTH);
  assign lag_sites = LAG_BITS'(DEPTH) * (LAG_BITS'(width_last) + LAG_BITS'(2));

  // Start, check, run and drain
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= RUN_IDLE;
      busy <= 1'b0;
      copy_count <= '0;
      copy_held <= 1'b0;
      drain_count <= '0;
      start_acknowledge <= 1'b0;
      config_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      case (state)
        RUN_IDLE: begin
          if (copy_load) begin
            state <= RUN_COPY;
            busy <= 1'b1;
            copy_count <= '0;
            copy_held <= 1'b1;
          end
        end
        RUN_COPY: begin
          copy_count <= copy_count + 1'b1;
          copy_held <= copy_held && enable_high;
          if (copy_count == 2'(COPY_CYCLES - 1)) begin
            if (copy_held && enable_high) begin
              state <= RUN_CHECK;
            end else begin
              state <= RUN_IDLE;
              busy <= 1'b0;
              start_acknowledge <= !start_acknowledge;
            end
          end
        end
        RUN_CHECK: begin
          start_acknowledge <= !start_acknowledge;
          if (config_valid) begin
            state <= RUN_ACTIVE;
            config_error <= 1'b0;
            frame_error <= 1'b0;
          end else begin
            state <= RUN_IDLE;
            busy <= 1'b0;
            config_error <= 1'b1;
          end
        end
        RUN_ACTIVE: begin
          if (frame_mismatch) begin
            frame_error <= 1'b1;
          end
          if (flush_done) begin
            state <= RUN_DRAIN;
            drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
          end
        end
        RUN_DRAIN: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 1'b1;
          end else if (credits_full && writer_idle) begin
            state <= RUN_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= RUN_IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // Count the strips written, and note a run that ended after its last strip
  // in the cycle after the drain ended, from registers alone. The held word's
  // BUSY covers that cycle, so no word shows BUSY and DONE both low at a
  // normal end.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_last <= 1'b0;
    end else begin
      drain_last <= state == RUN_DRAIN;
    end
  end

  assign run_ended = drain_last && (state == RUN_IDLE);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      strip_count <= '0;
      done <= 1'b0;
    end else if (copy_load) begin
      strip_count <= '0;
      done <= 1'b0;
    end else begin
      strip_count <= strip_count + 16'(strip_end);
      if (run_ended && (strip_count == run_strips) && !frame_error) begin
        done <= 1'b1;
      end
    end
  end

  // Load the held word on each new request and acknowledge it. These flops
  // take no reset, so that a core reset never changes the word while the
  // fabric side may sample it; the next request carries the cleared values.
  synchronizer #(.WIDTH(1)) u_progress_request_sync (
    .clock(clock),
    .async_in(progress_request),
    .sync_out(progress_request_sync)
  );

  always_ff @(posedge clock) begin
    progress_acknowledge <= progress_request_sync;
    if (progress_request_sync != progress_acknowledge) begin
      progress_busy <= busy || drain_last;
      progress_done <= done;
      progress_strips <= strip_count;
    end
  end

endmodule
