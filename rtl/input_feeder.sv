// Input feeder

module input_feeder
  import lbm_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int LAG_BITS = $clog2(DEPTH * (MAX_WIDTH + 1) + 1)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic                   check_enable,

  // Run control
  input  logic                   run_start,
  input  logic                   enable,
  input  logic [COLUMN_BITS-1:0] width_last,
  input  logic [15:0]            rows_last,
  input  logic [15:0]            strips_last,
  input  logic [6:0]             beats_last,
  input  logic [LAG_BITS-1:0]    lag_sites,
  input  logic [COLUMN_BITS-1:0] kept_last,
  output logic                   frame_mismatch,
  output logic                   flush_done,
  output logic                   credits_full,

  // Read stream
  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,

  // Writer credits
  input  logic                   credit_return,

  // Site stream into the first tile
  output logic                   site_valid,
  output logic [SITE_BITS-1:0]   site_data,
  output logic [MARK_BITS-1:0]   site_mark
);

  localparam int QUEUE_BEATS = 3;

  // Run figures
  logic [COLUMN_BITS-1:0]      width_last_copy;
  logic [15:0]                 rows_last_copy;
  logic [15:0]                 strips_last_copy;
  logic [6:0]                  beats_last_copy;
  logic [LAG_BITS-1:0]         lag_sites_copy;
  logic [COLUMN_BITS-1:0]      kept_last_copy;

  // Copy the run's figures beside the logic that reads them. They are derived
  // while the run is copied and hold still until the engine is idle again, so
  // the copy settles cycles before run_start; without it placement draws this
  // logic toward the run control and away from the stream pins.
  always_ff @(posedge clock) begin
    width_last_copy <= width_last;
    rows_last_copy <= rows_last;
    strips_last_copy <= strips_last;
    beats_last_copy <= beats_last;
    lag_sites_copy <= lag_sites;
    kept_last_copy <= kept_last;
  end

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_STRIPS,
    ISSUE_FLUSH,
    ISSUE_DONE
  } issue_state_t;

  // Input side
  logic                   accepting;
  logic                   ready;
  logic [6:0]             in_beat;
  logic [15:0]            in_row;
  logic [15:0]            in_strip;
  logic                   accept;
  logic                   row_last_beat;
  logic                   strip_last_row;
  logic                   strip_last_beat;
  logic                   at_boundary;
  logic                   at_boundary_next;
  logic                   mismatch;
  logic                   frame_error_seen;
  logic [6:0]             in_beat_next;
  logic [15:0]            in_row_next;
  logic                   input_complete;
  logic                   stop;
  logic                   accepting_next;

  // Beat queue
  logic [STREAM_BITS-1:0] queue_beats [QUEUE_BEATS];
  logic [STREAM_BITS-1:0] head_beat;
  logic [STREAM_BITS-1:0] second_beat;
  logic [QUEUE_BEATS-1:0] write_slot;
  logic [QUEUE_BEATS-1:0] read_slot;
  logic [1:0]             queued;
  logic [1:0]             queued_next;
  logic [1:0]             pop;

  // Issue side
  issue_state_t           state;
  logic [COLUMN_BITS-1:0] column;
  logic [7:1]             offset;
  logic [7:1]             offset_step;
  logic [15:0]            row;
  logic [3:0]             flush_row;
  logic                   spans;
  logic                   leaves_beat;
  logic                   row_end;
  logic                   strip_first;
  logic                   site_ready;
  logic                   issue;
  logic [MARK_BITS-1:0]   issue_mark;

  // Pushed-out site
  logic [LAG_BITS-1:0]    lag_wait;
  logic                   lag_active;
  logic [COLUMN_BITS-1:0] lag_column;
  logic [15:0]            lag_row;
  logic [3:0]             lag_strips;
  logic                   lag_in_strip;
  logic                   lag_column_kept;
  logic                   lag_strip_end;
  logic                   lag_step;
  logic                   strip_enters;
  logic                   strip_leaves;
  logic                   pushout_kept;
  logic                   credit_available;
  logic                   spend;

  // Take beats in
  assign accept = ready && s_axis_tvalid;
  assign row_last_beat = in_beat == beats_last_copy;
  assign strip_last_row = in_row == rows_last_copy;
  assign mismatch = accept && (s_axis_tlast != row_last_beat);

  always_comb begin
    in_beat_next = in_beat;
    in_row_next = in_row;
    if (accept) begin
      if (row_last_beat) begin
        in_beat_next = '0;
        if (strip_last_row) begin
          in_row_next = '0;
        end else begin
          in_row_next = in_row + 1'b1;
        end
      end else begin
        in_beat_next = in_beat + 1'b1;
      end
    end
  end

  // Decide at each strip boundary, before its first beat, whether to go on
  assign strip_last_beat = row_last_beat && strip_last_row;
  assign at_boundary_next = accept ? strip_last_beat : at_boundary;
  assign input_complete = accept && strip_last_beat && (in_strip == strips_last_copy);
  assign stop = at_boundary_next && (!enable || frame_error_seen || mismatch);
  assign accepting_next = accepting && !input_complete && !stop;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      accepting <= 1'b0;
      ready <= 1'b0;
      at_boundary <= 1'b1;
      in_beat <= '0;
      in_row <= '0;
      in_strip <= '0;
      frame_error_seen <= 1'b0;
      frame_mismatch <= 1'b0;
    end else if (run_start) begin
      accepting <= 1'b1;
      ready <= 1'b0;
      at_boundary <= 1'b1;
      in_beat <= '0;
      in_row <= '0;
      in_strip <= '0;
      frame_error_seen <= 1'b0;
      frame_mismatch <= 1'b0;
    end else begin
      accepting <= accepting_next;
      ready <= accepting_next && (queued_next != 2'd3);
      at_boundary <= at_boundary_next;
      in_beat <= in_beat_next;
      in_row <= in_row_next;
      if (accept && strip_last_beat) begin
        in_strip <= in_strip + 1'b1;
      end
      if (mismatch) begin
        frame_error_seen <= 1'b1;
      end
      frame_mismatch <= mismatch;
    end
  end

  assign s_axis_tready = ready;

  // Queue up to three beats. The slots are one-hot, so the wide selects of
  // the head and the next beat need no decoding
  function automatic logic [QUEUE_BEATS-1:0] rotate(logic [QUEUE_BEATS-1:0] slot,
                                                     logic [1:0] steps);
    case (steps)
      2'd1: return {slot[QUEUE_BEATS-2:0], slot[QUEUE_BEATS-1]};
      2'd2: return {slot[0], slot[QUEUE_BEATS-1:1]};
      default: return slot;
    endcase
  endfunction

  assign queued_next = queued + {1'b0, accept} - pop;

  for (genvar slot = 0; slot < QUEUE_BEATS; slot++) begin : g_slot
    logic                   slot_clock;
    logic [STREAM_BITS-1:0] beat;

    clock_gate u_slot_gate (
      .clock(clock),
      .enable(accept && write_slot[slot]),
      .test_enable(test_enable),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= s_axis_tdata;
    end

    assign queue_beats[slot] = beat;
  end

  always_comb begin
    head_beat = '0;
    second_beat = '0;
    for (int slot = 0; slot < QUEUE_BEATS; slot++) begin
      head_beat |= {STREAM_BITS{read_slot[slot]}} & queue_beats[slot];
      second_beat |= {STREAM_BITS{read_slot[slot]}} & queue_beats[(slot + 1) % QUEUE_BEATS];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      write_slot <= QUEUE_BEATS'(1);
      read_slot <= QUEUE_BEATS'(1);
      queued <= '0;
    end else begin
      if (accept) begin
        write_slot <= rotate(write_slot, 2'd1);
      end
      read_slot <= rotate(read_slot, pop);
      queued <= queued_next;
    end
  end

  // Issue one site a cycle while beats and credits allow; the decision
  // reads only registered flags, because it fans out to the whole feeder
  assign row_end = column == width_last_copy;
  assign strip_first = (column == '0) && (row == '0);

  always_comb begin
    case (state)
      ISSUE_STRIPS: site_ready = (queued != '0) && (!spans || queued[1]);
      ISSUE_FLUSH: site_ready = 1'b1;
      default: site_ready = 1'b0;
    endcase
  end

  assign pushout_kept = lag_active && lag_in_strip && lag_column_kept;
  assign issue = site_ready && (!pushout_kept || credit_available);
  assign spend = issue && pushout_kept;

  always_comb begin
    pop = '0;
    if (issue && state == ISSUE_STRIPS) begin
      if (row_end) begin
        pop = spans ? 2'd2 : 2'd1;
      end else begin
        pop = {1'b0, leaves_beat};
      end
    end
  end

  always_comb begin
    issue_mark = '0;
    issue_mark[MARK_FIRST_COLUMN] = column == '0;
    issue_mark[MARK_LAST_COLUMN] = row_end;
    if (state == ISSUE_FLUSH) begin
      issue_mark[MARK_FLUSH] = 1'b1;
    end else begin
      issue_mark[MARK_FIRST_ROW] = row == '0;
      issue_mark[MARK_LAST_ROW] = row == rows_last_copy;
    end
  end

  // Keep the offset's flags with it: the site spans two beats past bit 110
  // and leaves its first beat from bit 110. Offsets are even, so bit 0 is
  // not stored
  assign offset_step = offset + 7'd73;

  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      offset <= '0;
      spans <= 1'b0;
      leaves_beat <= 1'b0;
    end else if (issue && state == ISSUE_STRIPS) begin
      if (row_end) begin
        offset <= '0;
        spans <= 1'b0;
        leaves_beat <= 1'b0;
      end else begin
        offset <= offset_step;
        spans <= offset_step > 7'd55;
        leaves_beat <= offset_step >= 7'd55;
      end
    end
  end

  // Step through strips, then the flush rows
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= ISSUE_IDLE;
      column <= '0;
      row <= '0;
      flush_row <= '0;
    end else if (run_start) begin
      state <= ISSUE_STRIPS;
      column <= '0;
      row <= '0;
      flush_row <= '0;
    end else begin
      case (state)
        ISSUE_STRIPS: begin
          if (issue) begin
            if (row_end) begin
              column <= '0;
              if (row == rows_last_copy) begin
                row <= '0;
              end else begin
                row <= row + 1'b1;
              end
            end else begin
              column <= column + 1'b1;
            end
          end else if (queued == '0 && !accepting) begin
            state <= ISSUE_FLUSH;
          end
        end
        ISSUE_FLUSH: begin
          if (issue) begin
            if (row_end) begin
              column <= '0;
              if (flush_row == 4'(DEPTH)) begin
                state <= ISSUE_DONE;
              end else begin
                flush_row <= flush_row + 1'b1;
              end
            end else begin
              column <= column + 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign flush_done = state == ISSUE_DONE;

  // Follow the site that each issue pushes out of the last tile; it trails
  // the issued site by lag_sites issues, and before that nothing is kept
  assign lag_step = issue && lag_active;
  assign lag_strip_end = (lag_column == width_last_copy) && (lag_row == rows_last_copy);

  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      lag_wait <= lag_sites_copy;
      lag_active <= 1'b0;
    end else if (issue && !lag_active) begin
      lag_wait <= lag_wait - 1'b1;
      lag_active <= lag_wait == LAG_BITS'(1);
    end
  end

  // Track the kept columns N to W-N-1 with a flag
  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      lag_column <= '0;
      lag_row <= '0;
      lag_column_kept <= 1'b0;
    end else if (lag_step) begin
      if (lag_column == width_last_copy) begin
        lag_column <= '0;
        lag_column_kept <= 1'b0;
        if (lag_row == rows_last_copy) begin
          lag_row <= '0;
        end else begin
          lag_row <= lag_row + 1'b1;
        end
      end else begin
        lag_column <= lag_column + 1'b1;
        lag_column_kept <= (lag_column == COLUMN_BITS'(DEPTH - 1))
                           || (lag_column_kept && lag_column != kept_last_copy);
      end
    end
  end

  // Count strips started but not yet pushed out. The lag is under N+1 rows
  // of at least 2N+1 sites, so no more than N+2 strips are ever open
  assign strip_enters = issue && state == ISSUE_STRIPS && strip_first;
  assign strip_leaves = lag_step && lag_strip_end && lag_in_strip;

  always_ff @(posedge clock) begin
    if (!reset_n || run_start) begin
      lag_strips <= '0;
      lag_in_strip <= 1'b0;
    end else if (strip_enters && !strip_leaves) begin
      lag_strips <= lag_strips + 1'b1;
      lag_in_strip <= 1'b1;
    end else if (strip_leaves && !strip_enters) begin
      lag_strips <= lag_strips - 1'b1;
      lag_in_strip <= lag_strips != 4'd1;
    end
  end

  credit_counter u_credits (
    .clock(clock),
    .reset_n(reset_n),
    .check_enable(check_enable),
    .spend(spend),
    .credit_return(credit_return),
    .available(credit_available),
    .full(credits_full)
  );

  stream_unpacker u_unpacker (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .issue(issue),
    .issue_mark(issue_mark),
    .head_beat(head_beat),
    .next_beat(second_beat),
    .offset(offset),
    .site_valid(site_valid),
    .site_data(site_data),
    .site_mark(site_mark)
  );

endmodule
