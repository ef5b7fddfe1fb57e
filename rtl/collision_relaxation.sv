// Collision relaxation

module collision_relaxation (
  input  logic [143:0] populations,
  input  logic [152:0] deviation,
  input  logic [27:0] omega_digits,
  output logic [143:0] collided
);

  import lbm_pkg::*;

  localparam int DIGITS = 7;

  logic signed [15:0] population [POPULATIONS];
  logic [17:0] single [POPULATIONS];
  logic [17:0] double [POPULATIONS];
  logic [17:0] partial [POPULATIONS][DIGITS];
  logic signed [29:0] scaled [POPULATIONS];
  logic tie [POPULATIONS];
  logic [3:0] high [POPULATIONS];

  // relax in one sum of 2^11 p - omega d, offset so that its floor rounds to nearest
  // Each digit of -omega in radix 4 arrives as the one-hot selects {-2, +2, -1, +1}, and a negative
  // digit adds its carry-in at the digit's LSB. A tie takes the parity of p, which is where
  // p - rne(omega d, 11) lands.
  always_comb begin
    for (int i = 0; i < POPULATIONS; i++) begin
      population[i] = populations[POP_BITS*i +: POP_BITS];
      single[i] = 18'(signed'(deviation[17*i +: 17]));
      double[i] = {deviation[17*i +: 17], 1'b0};
      scaled[i] = (30'(population[i]) <<< 11) + 30'sd1024 - 30'(signed'({1'b0, population[i][0]}));
      for (int k = 0; k < DIGITS; k++) begin
        partial[i][k] = ({18{omega_digits[4*k]}} & single[i])
                      | ({18{omega_digits[4*k + 1]}} & ~single[i])
                      | ({18{omega_digits[4*k + 2]}} & double[i])
                      | ({18{omega_digits[4*k + 3]}} & ~double[i]);
        scaled[i] = scaled[i] + (30'(signed'(partial[i][k])) <<< (2*k))
                  + (30'(omega_digits[4*k + 1] | omega_digits[4*k + 3]) <<< (2*k));
      end
    end
  end

  // saturate on the top bits, which the tie never changes
  always_comb begin
    for (int i = 0; i < POPULATIONS; i++) begin
      tie[i] = population[i][0] ? (&scaled[i][10:0]) : ~(|scaled[i][10:0]);
      high[i] = scaled[i][29:26];
      if (!high[i][3] && (|high[i][2:0])) begin
        collided[POP_BITS*i +: POP_BITS] = 16'h7fff;
      end else if (high[i][3] && !(&high[i][2:0])) begin
        collided[POP_BITS*i +: POP_BITS] = 16'h8000;
      end else begin
        collided[POP_BITS*i +: POP_BITS] = {scaled[i][26:12], tie[i] ? population[i][0] : scaled[i][11]};
      end
    end
  end

endmodule
