// Collide tile input register

module tile_input_register
  import lbm_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 site_in_valid,
  input  logic [SITE_BITS-1:0] site_in_data,
  input  logic [MARK_BITS-1:0] site_in_mark,
  output logic                 align_valid,
  output logic [SITE_BITS-1:0] align_site,
  output logic [MARK_BITS-1:0] align_mark
);

  logic                 input_valid;
  logic [SITE_BITS-1:0] input_site;
  logic [MARK_BITS-1:0] input_mark;
  logic                 input_clock;
  logic                 align_clock;

  // Gate the site registers by their valid bits
  clock_gate u_input_gate (
    .clock(clock),
    .enable(site_in_valid),
    .test_enable(test_enable),
    .gated_clock(input_clock)
  );

  clock_gate u_align_gate (
    .clock(clock),
    .enable(input_valid),
    .test_enable(test_enable),
    .gated_clock(align_clock)
  );

  // Register the arriving site
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_mark <= '0;
    end else begin
      input_valid <= site_in_valid;
      if (site_in_valid) begin
        input_mark <= site_in_mark;
      end
    end
  end

  always_ff @(posedge input_clock) begin
    input_site <= site_in_data;
  end

  // Delay the site once more, so that it enters the window together with
  // the row-buffer words that its column address reads
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      align_valid <= 1'b0;
      align_mark <= '0;
    end else begin
      align_valid <= input_valid;
      if (input_valid) begin
        align_mark <= input_mark;
      end
    end
  end

  always_ff @(posedge align_clock) begin
    align_site <= input_site;
  end

endmodule
