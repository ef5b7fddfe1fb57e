// Abacus-LBM engine top level

module abacus_lbm
  import lbm_pkg::*;
#(
  parameter int CASCADE_DEPTH = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,

  // Read stream
  input  logic [STREAM_BITS-1:0]  s_axis_tdata,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic                    s_axis_tlast,

  // Write stream
  output logic [STREAM_BITS-1:0]  m_axis_tdata,
  output logic [STREAM_BYTES-1:0] m_axis_tkeep,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic                    m_axis_tlast,

  // AHB-Lite slave
  input  logic                    ahb_sel,
  input  logic [7:0]              ahb_addr,
  input  logic [1:0]              ahb_trans,
  input  logic                    ahb_write,
  input  logic [2:0]              ahb_size,
  input  logic [31:0]             ahb_wdata,
  input  logic                    ahb_ready,
  output logic                    ahb_readyout,
  output logic                    ahb_resp,
  output logic [31:0]             ahb_rdata,

  // Pass-through bus
  input  logic [RESULT_BUS_BITS-1:0] result_bus_in,
  output logic [RESULT_BUS_BITS-1:0] result_bus_out,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int N = CASCADE_DEPTH;
  localparam int LAG_BITS = $clog2(N * (MAX_WIDTH + 1) + 1);
  localparam int ROWBUF_ADDRESS_BITS = ROWBUF_MACROS * ROWBUF_ADDR_BITS;
  localparam int ROWBUF_WORD_BITS = ROWBUF_MACROS * ROWBUF_DATA_BITS;

  logic                   core_reset_n;
  logic                   check_enable;
  logic                   fabric_reset_n;

  // Fabric registers
  logic                   control_enable;
  logic [OMEGA_BITS-1:0]  config_omega;
  logic [POP_BITS-1:0]    config_rho_in;
  logic [POP_BITS-1:0]    config_ux_in;
  logic [POP_BITS-1:0]    config_uy_in;
  logic [7:0]             config_width;
  logic [15:0]            config_rows;
  logic [15:0]            config_strips;

  // Core status
  logic                   core_busy;
  logic                   core_ready;
  logic                   core_config_error;
  logic                   core_frame_error;
  logic                   core_start_acknowledge;

  // Run progress
  logic                   strip_end;
  logic                   progress_request;
  logic                   progress_acknowledge;
  logic                   progress_busy;
  logic                   progress_done;
  logic [15:0]            progress_strips;

  // Run
  logic [OMEGA_BITS-1:0]  run_omega;
  logic [POP_BITS-1:0]    run_rho_in;
  logic [POP_BITS-1:0]    run_ux_in;
  logic [POP_BITS-1:0]    run_uy_in;
  logic                   run_start;
  logic                   run_enable;
  logic [COLUMN_BITS-1:0] width_last;
  logic [15:0]            rows_last;
  logic [15:0]            strips_last;
  logic [6:0]             beats_last;
  logic [LAG_BITS-1:0]    lag_sites;
  logic [COLUMN_BITS-1:0] kept_last;
  logic                   frame_mismatch;
  logic                   flush_done;
  logic                   credits_full;
  logic                   credit_return;
  logic                   writer_idle;

  // Cascade, one more entry than tiles
  logic                       chain_valid [N+1];
  logic [SITE_BITS-1:0]       chain_data [N+1];
  logic [MARK_BITS-1:0]       chain_mark [N+1];
  logic [RESULT_BUS_BITS-1:0] chain_bus [N+1];
  logic [SCAN_CHAINS-1:0]     chain_scan [N+1];

  // Synchronize both resets
  reset_synchronizer u_core_reset (
    .clock(core_clk),
    .async_reset_n(core_rst_n),
    .sync_reset_n(core_reset_n)
  );

  // Arm the assertions once both the reset pin and its synchronized copy are
  // released. The pin is low from the first cycle, so a simulation from a
  // random start never judges registers that no reset has reached yet. No
  // cell is built from this signal.
  assign check_enable = core_rst_n && core_reset_n;

  reset_synchronizer u_fabric_reset (
    .clock(fabric_clk),
    .async_reset_n(fabric_rst_n),
    .sync_reset_n(fabric_reset_n)
  );

  // Reset the AHB-Lite front end from fabric_rst_n itself, which the bus
  // releases on fabric_clk as HRESETn, so that the front end is out of reset
  // at the first edge after release. The registers behind it take the
  // synchronized copy.
  config_registers #(.DEPTH(N)) u_config (
    .clock(fabric_clk),
    .bus_reset_n(fabric_rst_n),
    .reset_n(fabric_reset_n),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .core_config_error(core_config_error),
    .core_frame_error(core_frame_error),
    .core_start_acknowledge(core_start_acknowledge),
    .progress_request(progress_request),
    .core_progress_acknowledge(progress_acknowledge),
    .core_progress_busy(progress_busy),
    .core_progress_done(progress_done),
    .core_progress_strips(progress_strips),
    .control_enable(control_enable),
    .config_omega(config_omega),
    .config_rho_in(config_rho_in),
    .config_ux_in(config_ux_in),
    .config_uy_in(config_uy_in),
    .config_width(config_width),
    .config_rows(config_rows),
    .config_strips(config_strips)
  );

  run_control #(.DEPTH(N)) u_run_control (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .control_enable(control_enable),
    .config_omega(config_omega),
    .config_rho_in(config_rho_in),
    .config_ux_in(config_ux_in),
    .config_uy_in(config_uy_in),
    .config_width(config_width),
    .config_rows(config_rows),
    .config_strips(config_strips),
    .busy(core_busy),
    .ready(core_ready),
    .config_error(core_config_error),
    .frame_error(core_frame_error),
    .start_acknowledge(core_start_acknowledge),
    .run_omega(run_omega),
    .run_rho_in(run_rho_in),
    .run_ux_in(run_ux_in),
    .run_uy_in(run_uy_in),
    .run_start(run_start),
    .run_enable(run_enable),
    .width_last(width_last),
    .rows_last(rows_last),
    .strips_last(strips_last),
    .beats_last(beats_last),
    .lag_sites(lag_sites),
    .kept_last(kept_last),
    .frame_mismatch(frame_mismatch),
    .flush_done(flush_done),
    .credits_full(credits_full),
    .writer_idle(writer_idle),
    .strip_end(strip_end),
    .progress_request(progress_request),
    .progress_acknowledge(progress_acknowledge),
    .progress_busy(progress_busy),
    .progress_done(progress_done),
    .progress_strips(progress_strips)
  );

  input_feeder #(.DEPTH(N)) u_feeder (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .check_enable(check_enable),
    .run_start(run_start),
    .enable(run_enable),
    .width_last(width_last),
    .rows_last(rows_last),
    .strips_last(strips_last),
    .beats_last(beats_last),
    .lag_sites(lag_sites),
    .kept_last(kept_last),
    .frame_mismatch(frame_mismatch),
    .flush_done(flush_done),
    .credits_full(credits_full),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .credit_return(credit_return),
    .site_valid(chain_valid[0]),
    .site_data(chain_data[0]),
    .site_mark(chain_mark[0])
  );

  assign chain_bus[0] = result_bus_in;
  assign chain_scan[0] = scan_in;

  // Place the tiles west to east, each with its three row-buffer macros
  for (genvar t = 0; t < N; t++) begin : g_tile
    logic [ROWBUF_MACROS-1:0]       read_enable;
    logic [ROWBUF_ADDRESS_BITS-1:0] read_address;
    logic [ROWBUF_WORD_BITS-1:0]    read_data;
    logic [ROWBUF_MACROS-1:0]       write_enable;
    logic [ROWBUF_ADDRESS_BITS-1:0] write_address;
    logic [ROWBUF_WORD_BITS-1:0]    write_data;

    collide_tile u_tile (
      .site_in_valid(chain_valid[t]),
      .site_in_data(chain_data[t]),
      .site_in_mark(chain_mark[t]),
      .site_out_valid(chain_valid[t+1]),
      .site_out_data(chain_data[t+1]),
      .site_out_mark(chain_mark[t+1]),
      .result_bus_in(chain_bus[t]),
      .result_bus_out(chain_bus[t+1]),
      .rowbuf_read_enable(read_enable),
      .rowbuf_read_address(read_address),
      .rowbuf_read_data(read_data),
      .rowbuf_write_enable(write_enable),
      .rowbuf_write_address(write_address),
      .rowbuf_write_data(write_data),
      .cfg_omega(run_omega),
      .cfg_rho_in(run_rho_in),
      .cfg_ux_in(run_ux_in),
      .cfg_uy_in(run_uy_in),
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .scan_en(scan_en),
      .scan_in(chain_scan[t]),
      .scan_out(chain_scan[t+1])
    );

    // Tie the data bits that no row-delay word uses at the macro, not at the
    // tile's constant outputs, which the tile's timing view leaves unclocked
    for (genvar k = 0; k < ROWBUF_MACROS; k++) begin : g_buffer
      localparam int USED_BITS = ROWBUF_WORD_USED[k];

      logic [ROWBUF_DATA_BITS-1:0] macro_write_data;

      assign macro_write_data = ROWBUF_DATA_BITS'(write_data[k*ROWBUF_DATA_BITS +: USED_BITS]);

      row_buffer_ram u_buffer (
        .clock(core_clk),
        .check_enable(check_enable),
        .read_enable(read_enable[k]),
        .read_address(read_address[k*ROWBUF_ADDR_BITS +: ROWBUF_ADDR_BITS]),
        .read_data(read_data[k*ROWBUF_DATA_BITS +: ROWBUF_DATA_BITS]),
        .write_enable(write_enable[k]),
        .write_address(write_address[k*ROWBUF_ADDR_BITS +: ROWBUF_ADDR_BITS]),
        .write_data(macro_write_data)
      );
    end
  end

  assign result_bus_out = chain_bus[N];
  assign scan_out = chain_scan[N];

  output_writer #(.DEPTH(N)) u_writer (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .check_enable(check_enable),
    .kept_last(kept_last),
    .rows_last(rows_last),
    .site_valid(chain_valid[N]),
    .site_data(chain_data[N]),
    .site_mark(chain_mark[N]),
    .credit_return(credit_return),
    .idle(writer_idle),
    .strip_end(strip_end),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast)
  );

endmodule
