// Output writer

module output_writer
  import lbm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    check_enable,

  // Run configuration: the last kept column, W-N-1, and the strip's last row, H-1
  input  logic [COLUMN_BITS-1:0]  kept_last,
  input  logic [15:0]             rows_last,

  // Site stream out of the last tile
  input  logic                    site_valid,
  input  logic [SITE_BITS-1:0]    site_data,
  input  logic [MARK_BITS-1:0]    site_mark,

  // Credits back to the feeder, one for each entry read out
  output logic                    credit_return,
  output logic                    idle,

  // Last beat of a strip's last row accepted, one cycle later
  output logic                    strip_end,

  // Write stream
  output logic [STREAM_BITS-1:0]  m_axis_tdata,
  output logic [STREAM_BYTES-1:0] m_axis_tkeep,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast
);

  localparam int ENTRY_BITS = ROWBUF_MACROS * ROWBUF_DATA_BITS;
  localparam int COUNT_BITS = $clog2(WRITER_ENTRIES + 1);

  // Run figures
  logic [COLUMN_BITS-1:0]      kept_last_copy;

  // Copy the last kept column beside the writer's logic. It is derived while
  // the run is copied and holds still until the engine is idle again; without
  // the copy placement draws the keep logic toward the run control, far from
  // the last tile's east pins.
  always_ff @(posedge clock) begin
    kept_last_copy <= kept_last;
  end

  logic [COLUMN_BITS-1:0]      column;
  logic [COLUMN_BITS-1:0]      site_column;
  logic                        keep;
  logic                        write_enable;
  logic [SITE_BITS:0]          write_entry;
  logic [ENTRY_BITS-1:0]       write_word;
  logic                        unused_entry_bits;
  logic [ROWBUF_ADDR_BITS-1:0] write_pointer;
  logic [ROWBUF_ADDR_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]       stored;
  logic                        read_enable;
  logic [ENTRY_BITS-1:0]       read_entry;
  logic                        read_valid;
  logic                        packer_ready;
  logic                        packer_idle;
  logic                        entry_clock;

  // Count columns from the first-column mark and keep N to W-N-1
  assign site_column = site_mark[MARK_FIRST_COLUMN] ? '0 : column + 1'b1;
  assign keep = site_valid && !site_mark[MARK_FLUSH]
                && (site_column >= COLUMN_BITS'(DEPTH)) && (site_column <= kept_last_copy);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      column <= '0;
      write_enable <= 1'b0;
    end else begin
      if (site_valid) begin
        column <= site_column;
      end
      write_enable <= keep;
    end
  end

  clock_gate u_entry_gate (
    .clock(clock),
    .enable(keep),
    .test_enable(test_enable),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    write_entry <= {site_column == kept_last_copy, site_data};
  end

  // Keep the entries in a FIFO across three macros
  assign write_word = ENTRY_BITS'(write_entry);
  assign unused_entry_bits = ^read_entry[ENTRY_BITS-1:SITE_BITS+1];

  for (genvar k = 0; k < ROWBUF_MACROS; k++) begin : g_buffer
    row_buffer_ram u_buffer (
      .clock(clock),
      .check_enable(check_enable),
      .read_enable(read_enable),
      .read_address(read_pointer),
      .read_data(read_entry[k*ROWBUF_DATA_BITS +: ROWBUF_DATA_BITS]),
      .write_enable(write_enable),
      .write_address(write_pointer),
      .write_data(write_word[k*ROWBUF_DATA_BITS +: ROWBUF_DATA_BITS])
    );
  end

  // Read an entry when the macro output is free or moves on this cycle; the
  // macro holds its read data until the next read
  assign read_enable = (stored != '0) && (!read_valid || packer_ready);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      case ({write_enable, read_enable})
        2'b10: stored <= stored + 1'b1;
        2'b01: stored <= stored - 1'b1;
        default: begin
        end
      endcase
      if (read_enable) begin
        read_valid <= 1'b1;
      end else if (packer_ready) begin
        read_valid <= 1'b0;
      end
      credit_return <= read_enable;
    end
  end

  stream_packer u_packer (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .in_valid(read_valid),
    .in_ready(packer_ready),
    .in_site(read_entry[SITE_BITS-1:0]),
    .in_row_end(read_entry[SITE_BITS]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .idle(packer_idle)
  );

  assign idle = (stored == '0) && !write_enable && !read_valid && packer_idle;

  // Count the rows accepted on the write stream within the strip. H-1 comes
  // from the run control's register, which holds still through the run.
  logic [15:0] row;
  logic        row_accepted;

  assign row_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row <= '0;
      strip_end <= 1'b0;
    end else begin
      strip_end <= row_accepted && (row == rows_last);
      if (row_accepted) begin
        row <= (row == rows_last) ? '0 : row + 1'b1;
      end
    end
  end

  // Check that the credits keep the FIFO from overflowing, once a reset has acted
  always_ff @(posedge clock) begin
    if (check_enable) begin
      assert (!(write_enable && stored == COUNT_BITS'(WRITER_ENTRIES)))
        else $error("output_writer: site written into a full buffer");
    end
  end

endmodule
