// Tile collision datapath

module tile_collision (
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,
  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic [1:0] in_tag,
  input  logic [4:0] in_mark,
  input  logic [143:0] in_pop,
  input  logic [11:0] cfg_omega,
  input  logic [15:0] cfg_rho_in,
  input  logic [15:0] cfg_ux_in,
  input  logic [15:0] cfg_uy_in,
  output logic out_valid,
  output logic [145:0] out_data,
  output logic [4:0] out_mark
);

  import lbm_pkg::*;

  localparam logic [1:0] KIND_FLUID = 2'd0;
  localparam logic [OMEGA_BITS-1:0] OMEGA_ONE = 1 << (OMEGA_BITS - 1);

  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;
  logic stage6_clock;
  logic stage7_clock;

  logic signed [15:0] density;
  logic signed [15:0] momentum_x;
  logic signed [15:0] momentum_y;
  logic signed [16:0] momentum_sum;
  logic [15:0] momentum_difference_high;
  logic [28:0] square_x;
  logic [28:0] square_y;
  logic [30:0] square_sum;
  logic [29:0] square_difference;
  logic [17:0] term_speed;
  logic [18:0] bracket_rest;
  logic [77:0] bracket_axis;
  logic [85:0] bracket_diagonal;
  logic [152:0] deviation;
  logic [11:0] omega;
  logic [23:0] omega_digits;
  logic [143:0] collided;

  logic stage3_fluid;
  logic [1:0] stage3_tag;
  logic [4:0] stage3_mark;
  logic [143:0] stage3_pop;
  logic signed [15:0] stage3_density;
  logic signed [15:0] stage3_momentum_x;
  logic signed [15:0] stage3_momentum_y;

  logic stage4_fluid;
  logic [1:0] stage4_tag;
  logic [4:0] stage4_mark;
  logic [143:0] stage4_pop;
  logic signed [15:0] stage4_density;
  logic signed [15:0] stage4_momentum_x;
  logic signed [15:0] stage4_momentum_y;
  logic signed [16:0] stage4_momentum_sum;
  logic [15:0] stage4_momentum_difference_high;
  logic [28:0] stage4_square_x;
  logic [28:0] stage4_square_y;
  logic [30:0] stage4_square_sum;
  logic [29:0] stage4_square_difference;
  logic [17:0] stage4_term_speed;

  logic stage5_fluid;
  logic [1:0] stage5_tag;
  logic [4:0] stage5_mark;
  logic [143:0] stage5_pop;
  logic [18:0] stage5_bracket_rest;
  logic [77:0] stage5_bracket_axis;
  logic [85:0] stage5_bracket_diagonal;

  logic [23:0] stage6_omega_digits;
  logic [27:0] relaxation_digits;
  logic [1:0] stage6_tag;
  logic [4:0] stage6_mark;
  logic [143:0] stage6_pop;
  logic [152:0] stage6_deviation;

  // select {-2, +2, -1, +1} times the deviation for one digit of -omega
  function automatic logic [3:0] digit_selects(input logic [2:0] triple);
    return {triple == 3'b011, triple == 3'b100, !triple[2] && (triple[1] != triple[0]),
            triple[2] && (triple[1] != triple[0])};
  endfunction

  // advance the valid bits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage3_valid <= in_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      out_valid <= stage6_valid;
    end
  end

  // gate each stage by the valid bit of the site that it takes
  clock_gate u_stage3_gate (
    .clock(clock),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clock(stage3_clock)
  );

  clock_gate u_stage4_gate (
    .clock(clock),
    .enable(stage3_valid),
    .test_enable(test_enable),
    .gated_clock(stage4_clock)
  );

  clock_gate u_stage5_gate (
    .clock(clock),
    .enable(stage4_valid),
    .test_enable(test_enable),
    .gated_clock(stage5_clock)
  );

  clock_gate u_stage6_gate (
    .clock(clock),
    .enable(stage5_valid),
    .test_enable(test_enable),
    .gated_clock(stage6_clock)
  );

  clock_gate u_stage7_gate (
    .clock(clock),
    .enable(stage6_valid),
    .test_enable(test_enable),
    .gated_clock(stage7_clock)
  );

  // stage 3: moments
  collision_moments u_moments (
    .populations(in_pop),
    .kind(in_kind),
    .inlet_density(cfg_rho_in),
    .inlet_velocity_x(cfg_ux_in),
    .inlet_velocity_y(cfg_uy_in),
    .density(density),
    .momentum_x(momentum_x),
    .momentum_y(momentum_y)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_fluid <= in_kind == KIND_FLUID;
    stage3_tag <= in_tag;
    stage3_mark <= in_mark;
    stage3_pop <= in_pop;
    stage3_density <= density;
    stage3_momentum_x <= momentum_x;
    stage3_momentum_y <= momentum_y;
  end

  // stage 4: diagonal momenta, squares and the speed term
  collision_squares u_squares (
    .momentum_x(stage3_momentum_x),
    .momentum_y(stage3_momentum_y),
    .momentum_sum(momentum_sum),
    .momentum_difference_high(momentum_difference_high),
    .square_x(square_x),
    .square_y(square_y),
    .square_sum(square_sum),
    .square_difference(square_difference),
    .term_speed(term_speed)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_fluid <= stage3_fluid;
    stage4_tag <= stage3_tag;
    stage4_mark <= stage3_mark;
    stage4_pop <= stage3_pop;
    stage4_density <= stage3_density;
    stage4_momentum_x <= stage3_momentum_x;
    stage4_momentum_y <= stage3_momentum_y;
    stage4_momentum_sum <= momentum_sum;
    stage4_momentum_difference_high <= momentum_difference_high;
    stage4_square_x <= square_x;
    stage4_square_y <= square_y;
    stage4_square_sum <= square_sum;
    stage4_square_difference <= square_difference;
    stage4_term_speed <= term_speed;
  end

  // stage 5: equilibrium terms and brackets
  collision_brackets u_brackets (
    .density(stage4_density),
    .momentum_x(stage4_momentum_x),
    .momentum_y(stage4_momentum_y),
    .momentum_sum(stage4_momentum_sum),
    .momentum_difference({stage4_momentum_difference_high, stage4_momentum_sum[0]}),
    .square_x(stage4_square_x),
    .square_y(stage4_square_y),
    .square_sum(stage4_square_sum),
    .square_difference(stage4_square_difference),
    .term_speed(stage4_term_speed),
    .bracket_rest(bracket_rest),
    .bracket_axis(bracket_axis),
    .bracket_diagonal(bracket_diagonal)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_fluid <= stage4_fluid;
    stage5_tag <= stage4_tag;
    stage5_mark <= stage4_mark;
    stage5_pop <= stage4_pop;
    stage5_bracket_rest <= bracket_rest;
    stage5_bracket_axis <= bracket_axis;
    stage5_bracket_diagonal <= bracket_diagonal;
  end

  // stage 6: equilibrium and deviation
  collision_equilibrium u_equilibrium (
    .bracket_rest(stage5_bracket_rest),
    .bracket_axis(stage5_bracket_axis),
    .bracket_diagonal(stage5_bracket_diagonal),
    .populations(stage5_pop),
    .deviation(deviation)
  );

  // relax inlet and zero sites with omega = 1
  // This returns their equilibrium exactly, and a zero site took zero moments in stage 3, so its
  // equilibrium is zero.
  assign omega = stage5_fluid ? cfg_omega : OMEGA_ONE;

  // recode omega in radix 4, negated because stage 7 subtracts the product
  // The lowest digit never selects -2 and the top digit, which holds omega[11] alone, only selects -1, so
  // their other selects are left out.
  always_comb begin
    logic [13:0] padded;
    padded = {1'b0, omega, 1'b0};
    omega_digits[2:0] = 3'(digit_selects(padded[2:0]));
    for (int k = 1; k < 6; k++) begin
      omega_digits[4*k - 1 +: 4] = digit_selects(padded[2*k +: 3]);
    end
    omega_digits[23] = omega[11];
  end

  always_ff @(posedge stage6_clock) begin
    stage6_omega_digits <= omega_digits;
    stage6_tag <= stage5_tag;
    stage6_mark <= stage5_mark;
    stage6_pop <= stage5_pop;
    stage6_deviation <= deviation;
  end

  // stage 7: relaxation
  assign relaxation_digits = {2'b00, stage6_omega_digits[23], 1'b0, stage6_omega_digits[22:3], 1'b0,
                              stage6_omega_digits[2:0]};

  collision_relaxation u_relaxation (
    .populations(stage6_pop),
    .deviation(stage6_deviation),
    .omega_digits(relaxation_digits),
    .collided(collided)
  );

  always_ff @(posedge stage7_clock) begin
    out_data <= {stage6_tag, collided};
    out_mark <= stage6_mark;
  end

endmodule
