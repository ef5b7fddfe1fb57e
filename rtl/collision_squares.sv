// Collision momentum squares

module collision_squares (
  input  logic signed [15:0] momentum_x,
  input  logic signed [15:0] momentum_y,
  output logic signed [16:0] momentum_sum,
  output logic [15:0] momentum_difference_high,
  output logic [28:0] square_x,
  output logic [28:0] square_y,
  output logic [30:0] square_sum,
  output logic [29:0] square_difference,
  output logic [17:0] term_speed
);

  logic signed [16:0] momentum_difference;

  // combine the momenta for the diagonals
  // The difference has the same bit 0 as the sum, so only its upper bits leave the stage.
  assign momentum_sum = 17'(momentum_x) + 17'(momentum_y);
  assign momentum_difference = 17'(momentum_y) - 17'(momentum_x);
  assign momentum_difference_high = momentum_difference[16:1];

  // square the momenta
  // Bit 1 of a square is always zero and bit 0 equals bit 0 of the root, so neither is kept.
  assign square_x = 29'((32'(momentum_x) * 32'(momentum_x)) >> 2);
  assign square_y = 29'((32'(momentum_y) * 32'(momentum_y)) >> 2);
  assign square_sum = 31'((34'(momentum_sum) * 34'(momentum_sum)) >> 2);
  assign square_difference = 30'((34'(momentum_difference) * 34'(momentum_difference)) >> 2);

  // scale the speed term and round it half up to the population format
  // A tie in 3 (jx^2 + jy^2) needs both momenta to be multiples of 128, and then its quotient is always
  // odd, so rounding half up gives the half-to-even result.
  assign term_speed = 18'(((33'(32'(momentum_x) * 32'(momentum_x)) + 33'(32'(momentum_y) * 32'(momentum_y)))
                            * 33'd3 + 33'h4000) >> 15);

endmodule
