// Collision moments

module collision_moments (
  input  logic [143:0] populations,
  input  logic [1:0] kind,
  input  logic [15:0] inlet_density,
  input  logic [15:0] inlet_velocity_x,
  input  logic [15:0] inlet_velocity_y,
  output logic signed [15:0] density,
  output logic signed [15:0] momentum_x,
  output logic signed [15:0] momentum_y
);

  import lbm_pkg::*;

  localparam logic [1:0] KIND_FLUID = 2'd0;
  localparam logic [1:0] KIND_INLET = 2'd1;

  logic signed [15:0] population [POPULATIONS];
  logic signed [19:0] density_sum;
  logic signed [18:0] momentum_x_sum;
  logic signed [18:0] momentum_y_sum;

  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) return 16'sh7fff;
    if (value < -20'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  always_comb begin
    for (int i = 0; i < POPULATIONS; i++) begin
      population[i] = populations[POP_BITS*i +: POP_BITS];
    end
  end

  // sum the moments
  always_comb begin
    density_sum = '0;
    for (int i = 0; i < POPULATIONS; i++) begin
      density_sum = density_sum + 20'(population[i]);
    end
  end

  assign momentum_x_sum = 19'(population[DIR_E]) - 19'(population[DIR_W])
                        + 19'(population[DIR_NE]) - 19'(population[DIR_NW])
                        - 19'(population[DIR_SW]) + 19'(population[DIR_SE]);
  assign momentum_y_sum = 19'(population[DIR_N]) - 19'(population[DIR_S])
                        + 19'(population[DIR_NE]) + 19'(population[DIR_NW])
                        - 19'(population[DIR_SW]) - 19'(population[DIR_SE]);

  // saturate, or take the inlet state, or zero
  always_comb begin
    case (kind)
      KIND_FLUID: begin
        density = saturate(density_sum);
        momentum_x = saturate(20'(momentum_x_sum));
        momentum_y = saturate(20'(momentum_y_sum));
      end
      KIND_INLET: begin
        density = inlet_density;
        momentum_x = inlet_velocity_x;
        momentum_y = inlet_velocity_y;
      end
      default: begin
        density = '0;
        momentum_x = '0;
        momentum_y = '0;
      end
    endcase
  end

endmodule
