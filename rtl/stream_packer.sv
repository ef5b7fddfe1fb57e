// Site packer, one site to 256-bit beats

module stream_packer
  import lbm_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    test_enable,

  // Sites in row order; row_end marks the last site of an output row
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [SITE_BITS-1:0]    in_site,
  input  logic                    in_row_end,

  // Write stream
  output logic [STREAM_BITS-1:0]  m_axis_tdata,
  output logic [STREAM_BYTES-1:0] m_axis_tkeep,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast,
  output logic                    idle
);

  // The shift splits at 32-bit steps: the fine stage moves the site by up
  // to 30 bits, the pack stage by whole 32-bit steps
  localparam int FINE_BITS = SITE_BITS + 30;
  localparam int SHIFTED_BITS = FINE_BITS + 7 * 32;
  localparam int BYTE_COUNT_BITS = $clog2(STREAM_BYTES + 1);

  // Fine stage: a head register that the pack stage reads and a spare
  // behind it, so that the input side does not wait on the write stream's
  // ready in the same cycle
  typedef struct packed {
    logic [FINE_BITS-1:0]       site;
    logic [2:0]                 step;
    logic                       closes;
    logic                       spills;
    logic                       row_end;
    logic [BYTE_COUNT_BITS-1:0] bytes;
  } fine_entry_t;

  logic [7:1]                 offset;
  logic [8:0]                 site_end;
  logic [8:0]                 last_bits;
  logic                       push;
  fine_entry_t                fine_next;
  fine_entry_t                fine;
  fine_entry_t                spare;
  logic                       fine_valid;
  logic                       spare_valid;
  logic                       load_fine;
  logic                       load_spare;
  logic                       fine_clock;
  logic                       spare_clock;

  // Pack stage
  logic [SHIFTED_BITS-1:0]    shifted;
  logic [STREAM_BITS-1:0]     merged;
  logic [STREAM_BITS-1:0]     partial;
  logic                       final_pending;
  logic [BYTE_COUNT_BITS-1:0] final_bytes;
  logic                       out_free;
  logic                       send_final;
  logic                       take;
  logic                       load_out;
  logic                       load_partial;
  logic                       out_clock;
  logic                       partial_clock;

  // Place each site after the one before it; rows start on a new beat.
  // Offsets are even, so bit 0 is not stored
  assign site_end = {1'b0, offset, 1'b0} + 9'd146;
  assign last_bits = site_end > 9'd256 ? site_end - 9'd256 : site_end;
  assign in_ready = !spare_valid;
  assign push = in_valid && in_ready;

  always_comb begin
    fine_next.site = FINE_BITS'(in_site) << {offset[4:1], 1'b0};
    fine_next.step = offset[7:5];
    fine_next.closes = in_row_end || site_end >= 9'd256;
    fine_next.spills = site_end > 9'd256;
    fine_next.row_end = in_row_end;
    fine_next.bytes = BYTE_COUNT_BITS'((last_bits + 9'd7) >> 3);
  end

  // Refill the head from the spare first; a site that finds the head busy
  // waits in the spare
  assign load_fine = (take || !fine_valid) && (spare_valid || push);
  assign load_spare = push && fine_valid && !take;

  clock_gate u_fine_gate (
    .clock(clock),
    .enable(load_fine),
    .test_enable(test_enable),
    .gated_clock(fine_clock)
  );

  always_ff @(posedge fine_clock) begin
    fine <= spare_valid ? spare : fine_next;
  end

  clock_gate u_spare_gate (
    .clock(clock),
    .enable(load_spare),
    .test_enable(test_enable),
    .gated_clock(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare <= fine_next;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      offset <= '0;
      fine_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (push) begin
        offset <= in_row_end ? 7'd0 : site_end[7:1];
      end
      if (load_fine) begin
        fine_valid <= 1'b1;
      end else if (take) begin
        fine_valid <= 1'b0;
      end
      if (load_spare) begin
        spare_valid <= 1'b1;
      end else if (load_fine) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Merge into the open beat; a row whose last site spills leaves a final
  // beat in the partial register, which goes out before the next row closes
  assign shifted = SHIFTED_BITS'(fine.site) << {fine.step, 5'd0};
  assign merged = (final_pending ? '0 : partial) | shifted[STREAM_BITS-1:0];
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign send_final = final_pending && out_free;
  assign take = fine_valid && (fine.closes ? (out_free && !final_pending)
                                           : (out_free || !final_pending));
  assign load_out = send_final || (take && fine.closes) || !reset_n;
  assign load_partial = send_final || take || !reset_n;

  function automatic logic [STREAM_BYTES-1:0] keep_mask(logic [BYTE_COUNT_BITS-1:0] bytes);
    logic [STREAM_BYTES-1:0] mask;
    for (int i = 0; i < STREAM_BYTES; i++) begin
      mask[i] = i < int'(bytes);
    end
    return mask;
  endfunction

  clock_gate u_out_gate (
    .clock(clock),
    .enable(load_out),
    .test_enable(test_enable),
    .gated_clock(out_clock)
  );

  // Select the beat from registered state alone; the write stream's ready
  // then reaches only the clock-gate enables
  always_ff @(posedge out_clock) begin
    if (final_pending) begin
      m_axis_tdata <= partial;
    end else begin
      m_axis_tdata <= merged;
    end
  end

  // Clear the beat's framing in reset, so that TKEEP and TLAST are known
  // before the first beat; the gate opens for it
  always_ff @(posedge out_clock) begin
    if (!reset_n) begin
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
    end else if (final_pending) begin
      m_axis_tkeep <= keep_mask(final_bytes);
      m_axis_tlast <= 1'b1;
    end else if (fine.row_end && !fine.spills) begin
      m_axis_tkeep <= keep_mask(fine.bytes);
      m_axis_tlast <= 1'b1;
    end else begin
      m_axis_tkeep <= '1;
      m_axis_tlast <= 1'b0;
    end
  end

  clock_gate u_partial_gate (
    .clock(clock),
    .enable(load_partial),
    .test_enable(test_enable),
    .gated_clock(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (!reset_n || !fine_valid || (fine.closes && final_pending)) begin
      partial <= '0;
    end else if (fine.closes) begin
      partial <= STREAM_BITS'(shifted[SHIFTED_BITS-1:STREAM_BITS]);
    end else begin
      partial <= merged;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      final_pending <= 1'b0;
      final_bytes <= '0;
    end else begin
      if (load_out) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      if (take && fine.row_end && fine.spills) begin
        final_pending <= 1'b1;
        final_bytes <= fine.bytes;
      end else if (send_final) begin
        final_pending <= 1'b0;
      end
    end
  end

  assign idle = !fine_valid && !final_pending && !m_axis_tvalid;

endmodule
