// Collision equilibrium and deviation

module collision_equilibrium (
  input  logic [18:0] bracket_rest,
  input  logic [77:0] bracket_axis,
  input  logic [85:0] bracket_diagonal,
  input  logic [143:0] populations,
  output logic [152:0] deviation
);

  import lbm_pkg::*;

  // brackets at which the rounded equilibrium leaves the 16-bit range
  localparam longint UPPER_PRODUCT = (longint'(1) <<< 31) - (longint'(1) <<< 15);
  localparam longint LOWER_PRODUCT = (longint'(1) <<< 31) + (longint'(1) <<< 15) + 1;
  localparam longint REST = longint'(WEIGHT_REST);
  localparam longint AXIS = longint'(WEIGHT_AXIS);
  localparam longint DIAGONAL = longint'(WEIGHT_DIAGONAL);
  localparam longint REST_LOWER = -((LOWER_PRODUCT + REST - 1) / REST);
  localparam longint AXIS_UPPER = (UPPER_PRODUCT + AXIS - 1) / AXIS;
  localparam longint DIAGONAL_UPPER = (UPPER_PRODUCT + DIAGONAL - 1) / DIAGONAL;

  logic signed [15:0] population [POPULATIONS];
  logic signed [21:0] bracket [POPULATIONS];
  logic [POPULATIONS-1:0] upper_limit;
  logic [POPULATIONS-1:0] lower_limit;
  logic signed [34:0] scaled [POPULATIONS];
  logic tie [POPULATIONS];
  logic signed [16:0] difference [POPULATIONS];

  always_comb begin
    for (int i = 0; i < POPULATIONS; i++) begin
      population[i] = populations[POP_BITS*i +: POP_BITS];
    end
  end

  // unpack the brackets, with W, S, SW and SE taking bit 0 from their opposites
  always_comb begin
    bracket[DIR_REST] = 22'(signed'(bracket_rest));
    bracket[DIR_E] = 22'(signed'(bracket_axis[19:0]));
    bracket[DIR_N] = 22'(signed'(bracket_axis[39:20]));
    bracket[DIR_W] = 22'(signed'({bracket_axis[58:40], bracket_axis[0]}));
    bracket[DIR_S] = 22'(signed'({bracket_axis[77:59], bracket_axis[20]}));
    bracket[DIR_NE] = bracket_diagonal[21:0];
    bracket[DIR_NW] = bracket_diagonal[43:22];
    bracket[DIR_SW] = {bracket_diagonal[64:44], bracket_diagonal[0]};
    bracket[DIR_SE] = {bracket_diagonal[85:65], bracket_diagonal[22]};
  end

  // detect saturation from the bracket alone
  // The rest bracket never exceeds 32767 and the moving brackets never fall below -229376, so only the
  // reachable side of each limit is compared.
  always_comb begin
    upper_limit = '0;
    lower_limit = '0;
    lower_limit[DIR_REST] = bracket[DIR_REST] <= 22'(REST_LOWER);
    for (int i = 0; i < 4; i++) begin
      upper_limit[DIR_E + i] = bracket[DIR_E + i] >= 22'(AXIS_UPPER);
      upper_limit[DIR_NE + i] = bracket[DIR_NE + i] >= 22'(DIAGONAL_UPPER);
    end
  end

  // subtract the weighted bracket from the population in one sum
  // The sum holds 2^16 p - a w, offset so that its floor rounds to nearest. A tie takes the parity of p,
  // which is where p - rne(a w, 16) lands with the equilibrium rounded half to even.
  always_comb begin
    scaled[DIR_REST] = (35'(population[DIR_REST]) <<< 16) - 35'(bracket[DIR_REST]) * 35'(WEIGHT_REST)
                     + 35'(32768) - 35'(signed'({1'b0, population[DIR_REST][0]}));
    for (int i = 1; i < POPULATIONS; i++) begin
      scaled[i] = (35'(population[i]) <<< 16)
                - 35'(bracket[i]) * 35'(i < DIR_NE ? WEIGHT_AXIS : WEIGHT_DIAGONAL)
                + 35'(32768) - 35'(signed'({1'b0, population[i][0]}));
    end
  end

  always_comb begin
    for (int i = 0; i < POPULATIONS; i++) begin
      tie[i] = population[i][0] ? (&scaled[i][15:0]) : ~(|scaled[i][15:0]);
      if (upper_limit[i]) begin
        difference[i] = 17'(population[i]) - 17'sd32767;
      end else if (lower_limit[i]) begin
        difference[i] = 17'(population[i]) + 17'sd32768;
      end else begin
        difference[i] = {scaled[i][32:17], tie[i] ? population[i][0] : scaled[i][16]};
      end
      deviation[17*i +: 17] = difference[i];
    end
  end

endmodule
