// Collide tile pull stage

module tile_pull
  import lbm_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              test_enable,
  input  logic                              window_valid,

  // Centre column
  input  logic [MARK_BITS-1:0]              centre_mark,
  input  logic                              centre_north_flush,
  input  logic                              centre_south_flush,
  input  logic [POP_BITS-1:0]               centre_north_south,
  input  logic [TAG_BITS-1:0]               centre_north_tag,
  input  logic [POP_BITS-1:0]               centre_middle_rest,
  input  logic [POP_BITS-1:0]               centre_middle_east,
  input  logic [POP_BITS-1:0]               centre_middle_west,
  input  logic [POP_BITS-1:0]               centre_middle_north,
  input  logic [POP_BITS-1:0]               centre_middle_northeast,
  input  logic [POP_BITS-1:0]               centre_middle_northwest,
  input  logic [TAG_BITS-1:0]               centre_middle_tag,
  input  logic [POP_BITS-1:0]               centre_south_north,
  input  logic [TAG_BITS-1:0]               centre_south_tag,

  // West column
  input  logic [POP_BITS-1:0]               west_north_southeast,
  input  logic [TAG_BITS-1:0]               west_north_tag,
  input  logic [POP_BITS-1:0]               west_middle_east,
  input  logic [TAG_BITS-1:0]               west_middle_tag,
  input  logic [POP_BITS-1:0]               west_south_northeast,
  input  logic [TAG_BITS-1:0]               west_south_tag,

  // East column
  input  logic [POP_BITS-1:0]               east_north_southwest,
  input  logic [TAG_BITS-1:0]               east_north_tag,
  input  logic [POP_BITS-1:0]               east_middle_west,
  input  logic [TAG_BITS-1:0]               east_middle_tag,
  input  logic [POP_BITS-1:0]               east_south_northwest,
  input  logic [TAG_BITS-1:0]               east_south_tag,

  // Collision request
  output logic                              pull_valid,
  output logic [1:0]                        pull_kind,
  output logic [TAG_BITS-1:0]               pull_tag,
  output logic [MARK_BITS-1:0]              pull_mark,
  output logic [POPULATIONS*POP_BITS-1:0]   pull_populations
);

  // Collision kinds
  localparam logic [1:0] KIND_FLUID = 2'd0;
  localparam logic [1:0] KIND_INLET = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  logic                            west_outside;
  logic                            east_outside;
  logic                            north_outside;
  logic                            south_outside;
  logic [7:0]                      neighbour_halo;
  logic                            any_halo;
  logic [TAG_BITS-1:0]             centre_tag;
  logic                            centre_fluid;
  logic                            collide;
  logic [1:0]                      kind;
  logic [TAG_BITS-1:0]             tag;
  logic [POPULATIONS*POP_BITS-1:0] pulled;
  logic [POPULATIONS*POP_BITS-1:0] populations;
  logic                            pull_clock;

  // Find the window positions outside the strip or in a flush row
  assign west_outside = centre_mark[MARK_FIRST_COLUMN];
  assign east_outside = centre_mark[MARK_LAST_COLUMN];
  assign north_outside = centre_mark[MARK_LAST_ROW] | centre_north_flush;
  assign south_outside = centre_mark[MARK_FIRST_ROW] | centre_south_flush;

  // Find the halo neighbours
  assign neighbour_halo[0] = west_outside | (west_middle_tag == TAG_HALO);
  assign neighbour_halo[1] = east_outside | (east_middle_tag == TAG_HALO);
  assign neighbour_halo[2] = north_outside | (centre_north_tag == TAG_HALO);
  assign neighbour_halo[3] = south_outside | (centre_south_tag == TAG_HALO);
  assign neighbour_halo[4] = west_outside | north_outside | (west_north_tag == TAG_HALO);
  assign neighbour_halo[5] = east_outside | north_outside | (east_north_tag == TAG_HALO);
  assign neighbour_halo[6] = west_outside | south_outside | (west_south_tag == TAG_HALO);
  assign neighbour_halo[7] = east_outside | south_outside | (east_south_tag == TAG_HALO);
  assign any_halo = |neighbour_halo;

  // Classify the centre; a fluid site beside the halo becomes halo
  assign centre_tag = centre_mark[MARK_FLUSH] ? TAG_HALO : centre_middle_tag;
  assign centre_fluid = (centre_tag == TAG_FLUID);
  assign collide = centre_fluid & ~any_halo;

  always_comb begin
    if (collide) begin
      kind = KIND_FLUID;
    end else if (centre_tag == TAG_INLET) begin
      kind = KIND_INLET;
    end else begin
      kind = KIND_ZERO;
    end
  end

  assign tag = (centre_fluid & any_halo) ? TAG_HALO : centre_tag;

  // Pull from the upstream neighbours, bouncing back from the walls of the
  // middle and north rows; the south row's walls were reflected when written
  always_comb begin
    pulled[DIR_REST * POP_BITS +: POP_BITS] = centre_middle_rest;
    if (west_middle_tag == TAG_WALL) begin
      pulled[DIR_E * POP_BITS +: POP_BITS] = centre_middle_west;
    end else begin
      pulled[DIR_E * POP_BITS +: POP_BITS] = west_middle_east;
    end
    pulled[DIR_N * POP_BITS +: POP_BITS] = centre_south_north;
    if (east_middle_tag == TAG_WALL) begin
      pulled[DIR_W * POP_BITS +: POP_BITS] = centre_middle_east;
    end else begin
      pulled[DIR_W * POP_BITS +: POP_BITS] = east_middle_west;
    end
    if (centre_north_tag == TAG_WALL) begin
      pulled[DIR_S * POP_BITS +: POP_BITS] = centre_middle_north;
    end else begin
      pulled[DIR_S * POP_BITS +: POP_BITS] = centre_north_south;
    end
    pulled[DIR_NE * POP_BITS +: POP_BITS] = west_south_northeast;
    pulled[DIR_NW * POP_BITS +: POP_BITS] = east_south_northwest;
    if (east_north_tag == TAG_WALL) begin
      pulled[DIR_SW * POP_BITS +: POP_BITS] = centre_middle_northeast;
    end else begin
      pulled[DIR_SW * POP_BITS +: POP_BITS] = east_north_southwest;
    end
    if (west_north_tag == TAG_WALL) begin
      pulled[DIR_SE * POP_BITS +: POP_BITS] = centre_middle_northwest;
    end else begin
      pulled[DIR_SE * POP_BITS +: POP_BITS] = west_north_southeast;
    end
  end

  // Send zeros for every site that does not collide, to keep the collision
  // datapath quiet and free of unwritten row-buffer words
  assign populations = collide ? pulled : '0;

  // Register the collision request
  clock_gate u_pull_gate (
    .clock(clock),
    .enable(window_valid),
    .test_enable(test_enable),
    .gated_clock(pull_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pull_valid <= 1'b0;
      pull_mark <= '0;
    end else begin
      pull_valid <= window_valid;
      if (window_valid) begin
        pull_mark <= centre_mark;
      end
    end
  end

  always_ff @(posedge pull_clock) begin
    pull_kind <= kind;
    pull_tag <= tag;
    pull_populations <= populations;
  end

endmodule
