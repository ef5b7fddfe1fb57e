// Collide tile

module collide_tile
  import lbm_pkg::*;
(
  input  logic                                        site_in_valid,
  input  logic [SITE_BITS-1:0]                        site_in_data,
  input  logic [MARK_BITS-1:0]                        site_in_mark,
  output logic                                        site_out_valid,
  output logic [SITE_BITS-1:0]                        site_out_data,
  output logic [MARK_BITS-1:0]                        site_out_mark,
  input  logic [RESULT_BUS_BITS-1:0]                  result_bus_in,
  output logic [RESULT_BUS_BITS-1:0]                  result_bus_out,
  output logic [ROWBUF_MACROS-1:0]                    rowbuf_read_enable,
  output logic [ROWBUF_MACROS*ROWBUF_ADDR_BITS-1:0]   rowbuf_read_address,
  input  logic [ROWBUF_MACROS*ROWBUF_DATA_BITS-1:0]   rowbuf_read_data,
  output logic [ROWBUF_MACROS-1:0]                    rowbuf_write_enable,
  output logic [ROWBUF_MACROS*ROWBUF_ADDR_BITS-1:0]   rowbuf_write_address,
  output logic [ROWBUF_MACROS*ROWBUF_DATA_BITS-1:0]   rowbuf_write_data,
  input  logic [OMEGA_BITS-1:0]                       cfg_omega,
  input  logic [POP_BITS-1:0]                         cfg_rho_in,
  input  logic [POP_BITS-1:0]                         cfg_ux_in,
  input  logic [POP_BITS-1:0]                         cfg_uy_in,
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic                                        scan_en,
  input  logic [SCAN_CHAINS-1:0]                      scan_in,
  output logic [SCAN_CHAINS-1:0]                      scan_out
);

  logic                            reset_n;
  logic [OMEGA_BITS-1:0]           omega;
  logic [POP_BITS-1:0]             rho_in;
  logic [POP_BITS-1:0]             ux_in;
  logic [POP_BITS-1:0]             uy_in;

  logic                            align_valid;
  logic [SITE_BITS-1:0]            align_site;
  logic [MARK_BITS-1:0]            align_mark;

  logic                            window_valid;
  logic                            window_filled;
  logic [POP_BITS-1:0]             east_north_rest;
  logic [POP_BITS-1:0]             east_north_east;
  logic [POP_BITS-1:0]             east_north_west;
  logic [POP_BITS-1:0]             east_north_north;
  logic [POP_BITS-1:0]             east_north_south;
  logic [POP_BITS-1:0]             east_north_northeast;
  logic [POP_BITS-1:0]             east_north_northwest;
  logic [POP_BITS-1:0]             east_north_southwest;
  logic [TAG_BITS-1:0]             east_north_tag;
  logic [POP_BITS-1:0]             east_middle_west;
  logic [POP_BITS-1:0]             east_middle_north;
  logic [POP_BITS-1:0]             east_middle_northeast;
  logic [POP_BITS-1:0]             east_middle_northwest;
  logic [TAG_BITS-1:0]             east_middle_tag;
  logic                            east_middle_flush;
  logic [POP_BITS-1:0]             east_south_northwest;
  logic [TAG_BITS-1:0]             east_south_tag;
  logic [MARK_BITS-1:0]            centre_mark;
  logic                            centre_north_flush;
  logic                            centre_south_flush;
  logic [POP_BITS-1:0]             centre_north_south;
  logic [POP_BITS-1:0]             centre_north_southeast;
  logic [TAG_BITS-1:0]             centre_north_tag;
  logic [POP_BITS-1:0]             centre_middle_rest;
  logic [POP_BITS-1:0]             centre_middle_east;
  logic [POP_BITS-1:0]             centre_middle_west;
  logic [POP_BITS-1:0]             centre_middle_north;
  logic [POP_BITS-1:0]             centre_middle_northeast;
  logic [POP_BITS-1:0]             centre_middle_northwest;
  logic [TAG_BITS-1:0]             centre_middle_tag;
  logic [POP_BITS-1:0]             centre_south_north;
  logic [TAG_BITS-1:0]             centre_south_tag;
  logic [POP_BITS-1:0]             west_north_southeast;
  logic [TAG_BITS-1:0]             west_north_tag;
  logic [POP_BITS-1:0]             west_middle_east;
  logic [TAG_BITS-1:0]             west_middle_tag;
  logic [POP_BITS-1:0]             west_south_northeast;
  logic [TAG_BITS-1:0]             west_south_tag;

  logic                            pull_valid;
  logic [1:0]                      pull_kind;
  logic [TAG_BITS-1:0]             pull_tag;
  logic [MARK_BITS-1:0]            pull_mark;
  logic [POPULATIONS*POP_BITS-1:0] pull_populations;

  logic                            result_valid;
  logic [SITE_BITS-1:0]            result_site;
  logic [MARK_BITS-1:0]            result_mark;

  // Register the synchronized reset once more
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Register the configuration
  always_ff @(posedge core_clk) begin
    omega <= cfg_omega;
    rho_in <= cfg_rho_in;
    ux_in <= cfg_ux_in;
    uy_in <= cfg_uy_in;
  end

  // Pass the result bus on
  always_ff @(posedge core_clk) begin
    result_bus_out <= result_bus_in;
  end

  // Leave the scan chains to the layout flow, which stitches them
  assign scan_out = '0;

  // Register the arriving site and align it with its row-buffer read
  tile_input_register u_input_register (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .site_in_valid(site_in_valid),
    .site_in_data(site_in_data),
    .site_in_mark(site_in_mark),
    .align_valid(align_valid),
    .align_site(align_site),
    .align_mark(align_mark)
  );

  // Read and write the row delays
  tile_row_delay u_row_delay (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .site_in_valid(site_in_valid),
    .site_in_first_column(site_in_mark[MARK_FIRST_COLUMN]),
    .shift(align_valid),
    .window_filled(window_filled),
    .east_north_rest(east_north_rest),
    .east_north_east(east_north_east),
    .east_north_west(east_north_west),
    .east_north_north(east_north_north),
    .east_north_northeast(east_north_northeast),
    .east_north_northwest(east_north_northwest),
    .east_north_tag(east_north_tag),
    .east_north_south(east_north_south),
    .east_middle_north(east_middle_north),
    .east_middle_northeast(east_middle_northeast),
    .east_middle_northwest(east_middle_northwest),
    .east_middle_tag(east_middle_tag),
    .east_middle_flush(east_middle_flush),
    .centre_north_southeast(centre_north_southeast),
    .align_north_southwest(align_site[DIR_SW * POP_BITS +: POP_BITS]),
    .rowbuf_read_enable(rowbuf_read_enable),
    .rowbuf_read_address(rowbuf_read_address),
    .rowbuf_write_enable(rowbuf_write_enable),
    .rowbuf_write_address(rowbuf_write_address),
    .rowbuf_write_data(rowbuf_write_data)
  );

  // Hold the 3x3 window
  tile_window u_window (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .shift(align_valid),
    .align_site(align_site),
    .align_mark(align_mark),
    .rowbuf_read_data(rowbuf_read_data),
    .window_valid(window_valid),
    .window_filled(window_filled),
    .east_north_rest(east_north_rest),
    .east_north_east(east_north_east),
    .east_north_west(east_north_west),
    .east_north_north(east_north_north),
    .east_north_south(east_north_south),
    .east_north_northeast(east_north_northeast),
    .east_north_northwest(east_north_northwest),
    .east_north_southwest(east_north_southwest),
    .east_north_tag(east_north_tag),
    .east_middle_west(east_middle_west),
    .east_middle_north(east_middle_north),
    .east_middle_northeast(east_middle_northeast),
    .east_middle_northwest(east_middle_northwest),
    .east_middle_tag(east_middle_tag),
    .east_middle_flush(east_middle_flush),
    .east_south_northwest(east_south_northwest),
    .east_south_tag(east_south_tag),
    .centre_mark(centre_mark),
    .centre_north_flush(centre_north_flush),
    .centre_south_flush(centre_south_flush),
    .centre_north_south(centre_north_south),
    .centre_north_southeast(centre_north_southeast),
    .centre_north_tag(centre_north_tag),
    .centre_middle_rest(centre_middle_rest),
    .centre_middle_east(centre_middle_east),
    .centre_middle_west(centre_middle_west),
    .centre_middle_north(centre_middle_north),
    .centre_middle_northeast(centre_middle_northeast),
    .centre_middle_northwest(centre_middle_northwest),
    .centre_middle_tag(centre_middle_tag),
    .centre_south_north(centre_south_north),
    .centre_south_tag(centre_south_tag),
    .west_north_southeast(west_north_southeast),
    .west_north_tag(west_north_tag),
    .west_middle_east(west_middle_east),
    .west_middle_tag(west_middle_tag),
    .west_south_northeast(west_south_northeast),
    .west_south_tag(west_south_tag)
  );

  // Pull the centre's populations
  tile_pull u_pull (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .window_valid(window_valid),
    .centre_mark(centre_mark),
    .centre_north_flush(centre_north_flush),
    .centre_south_flush(centre_south_flush),
    .centre_north_south(centre_north_south),
    .centre_north_tag(centre_north_tag),
    .centre_middle_rest(centre_middle_rest),
    .centre_middle_east(centre_middle_east),
    .centre_middle_west(centre_middle_west),
    .centre_middle_north(centre_middle_north),
    .centre_middle_northeast(centre_middle_northeast),
    .centre_middle_northwest(centre_middle_northwest),
    .centre_middle_tag(centre_middle_tag),
    .centre_south_north(centre_south_north),
    .centre_south_tag(centre_south_tag),
    .west_north_southeast(west_north_southeast),
    .west_north_tag(west_north_tag),
    .west_middle_east(west_middle_east),
    .west_middle_tag(west_middle_tag),
    .west_south_northeast(west_south_northeast),
    .west_south_tag(west_south_tag),
    .east_north_southwest(east_north_southwest),
    .east_north_tag(east_north_tag),
    .east_middle_west(east_middle_west),
    .east_middle_tag(east_middle_tag),
    .east_south_northwest(east_south_northwest),
    .east_south_tag(east_south_tag),
    .pull_valid(pull_valid),
    .pull_kind(pull_kind),
    .pull_tag(pull_tag),
    .pull_mark(pull_mark),
    .pull_populations(pull_populations)
  );

  // Collide
  tile_collision u_collision (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .in_valid(pull_valid),
    .in_kind(pull_kind),
    .in_tag(pull_tag),
    .in_mark(pull_mark),
    .in_pop(pull_populations),
    .cfg_omega(omega),
    .cfg_rho_in(rho_in),
    .cfg_ux_in(ux_in),
    .cfg_uy_in(uy_in),
    .out_valid(result_valid),
    .out_data(result_site),
    .out_mark(result_mark)
  );

  // Register the updated site for the east edge
  tile_output_register u_output_register (
    .clock(core_clk),
    .reset_n(reset_n),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_site(result_site),
    .result_mark(result_mark),
    .site_out_valid(site_out_valid),
    .site_out_data(site_out_data),
    .site_out_mark(site_out_mark)
  );

endmodule
