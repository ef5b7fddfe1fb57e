// Collision equilibrium brackets

module collision_brackets (
  input  logic signed [15:0] density,
  input  logic signed [15:0] momentum_x,
  input  logic signed [15:0] momentum_y,
  input  logic signed [16:0] momentum_sum,
  input  logic signed [16:0] momentum_difference,
  input  logic [28:0] square_x,
  input  logic [28:0] square_y,
  input  logic [30:0] square_sum,
  input  logic [29:0] square_difference,
  input  logic [17:0] term_speed,
  output logic [18:0] bracket_rest,
  output logic [77:0] bracket_axis,
  output logic [85:0] bracket_diagonal
);

  logic [30:0] full_square_x;
  logic [30:0] full_square_y;
  logic [32:0] full_square_sum;
  logic [31:0] full_square_difference;
  logic [18:0] term_x;
  logic [18:0] term_y;
  logic [20:0] term_sum;
  logic [20:0] term_difference;
  logic signed [19:0] base;
  logic signed [19:0] velocity_x;
  logic signed [19:0] velocity_y;
  logic signed [21:0] velocity_sum;
  logic signed [21:0] velocity_difference;
  logic signed [19:0] bracket_e;
  logic signed [19:0] bracket_n;
  logic signed [19:1] bracket_w;
  logic signed [19:1] bracket_s;
  logic signed [21:0] bracket_ne;
  logic signed [21:0] bracket_nw;
  logic signed [21:1] bracket_sw;
  logic signed [21:1] bracket_se;

  assign full_square_x = {square_x, 1'b0, momentum_x[0]};
  assign full_square_y = {square_y, 1'b0, momentum_y[0]};
  assign full_square_sum = {square_sum, 1'b0, momentum_sum[0]};
  assign full_square_difference = {square_difference, 1'b0, momentum_difference[0]};

  // scale the squares and round them half down to the population format
  // A tie in 9 u^2 needs u to be an odd multiple of 128, and then its quotient is always even, so
  // rounding half down gives the half-to-even result.
  assign term_x = 19'((34'(full_square_x) * 34'd9 + 34'h3fff) >> 15);
  assign term_y = 19'((34'(full_square_y) * 34'd9 + 34'h3fff) >> 15);
  assign term_sum = 21'((36'(full_square_sum) * 36'd9 + 36'h3fff) >> 15);
  assign term_difference = 21'((36'(full_square_difference) * 36'd9 + 36'h3fff) >> 15);

  // form the brackets
  assign base = 20'(density) - 20'(term_speed);
  assign velocity_x = 20'(momentum_x) * 20'sd3;
  assign velocity_y = 20'(momentum_y) * 20'sd3;
  assign velocity_sum = 22'(momentum_sum) * 22'sd3;
  assign velocity_difference = 22'(momentum_difference) * 22'sd3;

  assign bracket_rest = base[18:0];
  assign bracket_e = base + velocity_x + 20'(term_x);
  assign bracket_n = base + velocity_y + 20'(term_y);
  assign bracket_ne = 22'(base) + velocity_sum + 22'(term_sum);
  assign bracket_nw = 22'(base) + velocity_difference + 22'(term_difference);

  // form W, S, SW and SE without bit 0
  // Each differs from its opposite bracket by 6 u, which is even, so the two share bit 0.
  assign bracket_w = 19'((base - velocity_x + 20'(term_x)) >>> 1);
  assign bracket_s = 19'((base - velocity_y + 20'(term_y)) >>> 1);
  assign bracket_sw = 21'((22'(base) - velocity_sum + 22'(term_sum)) >>> 1);
  assign bracket_se = 21'((22'(base) - velocity_difference + 22'(term_difference)) >>> 1);

  assign bracket_axis = {bracket_s, bracket_w, bracket_n, bracket_e};
  assign bracket_diagonal = {bracket_se, bracket_sw, bracket_nw, bracket_ne};

endmodule
