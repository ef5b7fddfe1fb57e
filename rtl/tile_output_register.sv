// Collide tile output register

module tile_output_register
  import lbm_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 result_valid,
  input  logic [SITE_BITS-1:0] result_site,
  input  logic [MARK_BITS-1:0] result_mark,
  output logic                 site_out_valid,
  output logic [SITE_BITS-1:0] site_out_data,
  output logic [MARK_BITS-1:0] site_out_mark
);

  logic output_clock;

  // Register the updated site for the east edge
  clock_gate u_output_gate (
    .clock(clock),
    .enable(result_valid),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      site_out_valid <= 1'b0;
      site_out_mark <= '0;
    end else begin
      site_out_valid <= result_valid;
      if (result_valid) begin
        site_out_mark <= result_mark;
      end
    end
  end

  always_ff @(posedge output_clock) begin
    site_out_data <= result_site;
  end

endmodule
