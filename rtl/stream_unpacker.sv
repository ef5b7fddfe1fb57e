// Site unpacker, two beats to one site

module stream_unpacker
  import lbm_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  // Issued site: the beat it starts in, the next beat and the bit offset
  input  logic                   issue,
  input  logic [MARK_BITS-1:0]   issue_mark,
  input  logic [STREAM_BITS-1:0] head_beat,
  input  logic [STREAM_BITS-1:0] next_beat,
  input  logic [7:1]             offset,

  // Site stream into the first tile
  output logic                   site_valid,
  output logic [SITE_BITS-1:0]   site_data,
  output logic [MARK_BITS-1:0]   site_mark
);

  // The shift splits at 32-bit steps: the window register keeps the site
  // and up to 30 bits below it
  localparam int WINDOW_BITS = SITE_BITS + 30;

  logic [2*STREAM_BITS-1:0] pair;
  logic [WINDOW_BITS-1:0]   coarse_window;
  logic [WINDOW_BITS-1:0]   window;
  logic [3:0]               fine_step;
  logic                     window_valid;
  logic [MARK_BITS-1:0]     window_mark;
  logic [SITE_BITS-1:0]     fine_site;
  logic                     window_clock;
  logic                     site_clock;

  // Select the 32-bit step that holds the site
  assign pair = {next_beat, head_beat};
  assign coarse_window = WINDOW_BITS'(pair >> {offset[7:5], 5'd0});

  clock_gate u_window_gate (
    .clock(clock),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= coarse_window;
    fine_step <= offset[4:1];
    window_mark <= issue_mark;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= issue;
    end
  end

  // Shift by the remaining even offset; flush rows carry halo sites
  assign fine_site = SITE_BITS'(window >> {fine_step, 1'b0});

  clock_gate u_site_gate (
    .clock(clock),
    .enable(window_valid),
    .test_enable(test_enable),
    .gated_clock(site_clock)
  );

  always_ff @(posedge site_clock) begin
    if (window_mark[MARK_FLUSH]) begin
      site_data <= {TAG_HALO, {(SITE_BITS-TAG_BITS){1'b0}}};
    end else begin
      site_data <= fine_site;
    end
    site_mark <= window_mark;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      site_valid <= 1'b0;
    end else begin
      site_valid <= window_valid;
    end
  end

endmodule
