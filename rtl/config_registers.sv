// Configuration registers and AHB-Lite slave

module config_registers
  import lbm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clock,
  input  logic                  bus_reset_n,
  input  logic                  reset_n,

  // AHB-Lite slave
  input  logic                  ahb_sel,
  input  logic [7:0]            ahb_addr,
  input  logic [1:0]            ahb_trans,
  input  logic                  ahb_write,
  input  logic [2:0]            ahb_size,
  input  logic [31:0]           ahb_wdata,
  input  logic                  ahb_ready,
  output logic                  ahb_readyout,
  output logic                  ahb_resp,
  output logic [31:0]           ahb_rdata,

  // Core status, each from a core register
  input  logic                  core_busy,
  input  logic                  core_ready,
  input  logic                  core_config_error,
  input  logic                  core_frame_error,
  input  logic                  core_start_acknowledge,

  // Run progress word, held by the core while the fabric side samples it
  output logic                  progress_request,
  input  logic                  core_progress_acknowledge,
  input  logic                  core_progress_busy,
  input  logic                  core_progress_done,
  input  logic [15:0]           core_progress_strips,

  // Registers read by the core
  output logic                  control_enable,
  output logic [OMEGA_BITS-1:0] config_omega,
  output logic [POP_BITS-1:0]   config_rho_in,
  output logic [POP_BITS-1:0]   config_ux_in,
  output logic [POP_BITS-1:0]   config_uy_in,
  output logic [7:0]            config_width,
  output logic [15:0]           config_rows,
  output logic [15:0]           config_strips
);

  localparam logic [3:0] INDEX_CONTROL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_OMEGA = 4'd2;
  localparam logic [3:0] INDEX_RHO_IN = 4'd3;
  localparam logic [3:0] INDEX_UX_IN = 4'd4;
  localparam logic [3:0] INDEX_UY_IN = 4'd5;
  localparam logic [3:0] INDEX_WIDTH = 4'd6;
  localparam logic [3:0] INDEX_ROWS = 4'd7;
  localparam logic [3:0] INDEX_STRIPS = 4'd8;
  localparam logic [3:0] INDEX_DEPTH = 4'd9;
  localparam logic [3:0] INDEX_PROGRESS = 4'd10;
  localparam logic [7:0] WIDTH_MIN = 8'(2 * DEPTH + 1);
  localparam logic [7:0] WIDTH_MAX = 8'(MAX_WIDTH);

  // Address phase
  logic                  address_phase;
  logic [3:0]            address_index;
  logic                  address_mapped;
  logic                  address_refused;

  // Data phase
  logic                  waiting;
  logic                  decide;
  logic                  phase_write;
  logic                  phase_refused;
  logic [3:0]            phase_index;
  logic                  write_control;
  logic                  write_config;
  logic                  write_width;
  logic                  write_count;
  logic                  refused;
  logic                  commit;

  // Status from the core
  logic                  busy_sync;
  logic                  ready_sync;
  logic                  config_error_sync;
  logic                  frame_error_sync;
  logic                  acknowledge_sync;
  logic                  acknowledge_last;
  logic                  ready_last;
  logic                  start_pending;
  logic                  pending_next;
  logic                  busy_read;

  // Run progress
  logic                  start_write;
  logic                  progress_acknowledge_sync;
  logic                  progress_acknowledge_last;
  logic                  progress_take;
  logic                  progress_valid;
  logic                  progress_stale;
  logic                  progress_fresh;
  logic                  progress_busy;
  logic                  progress_done;
  logic [15:0]           progress_strips;
  logic                  progress_shown;
  logic                  status_busy;

  // Register values after this cycle's write
  logic                  enable_next;
  logic [OMEGA_BITS-1:0] omega_next;
  logic [POP_BITS-1:0]   rho_in_next;
  logic [POP_BITS-1:0]   ux_in_next;
  logic [POP_BITS-1:0]   uy_in_next;
  logic [7:0]            width_next;
  logic [15:0]           rows_next;
  logic [15:0]           strips_next;
  logic [31:0]           read_value;
  logic                  unused_inputs;

  // Bring the core's status across
  synchronizer #(.WIDTH(1), .RESET_ENABLED(1'b1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clock(clock),
    .reset_n(reset_n),
    .async_in(core_busy),
    .sync_out(busy_sync)
  );

  synchronizer #(.WIDTH(3), .RESET_ENABLED(1'b1), .RESET_VALUE(3'b000)) u_status_sync (
    .clock(clock),
    .reset_n(reset_n),
    .async_in({core_frame_error, core_config_error, core_ready}),
    .sync_out({frame_error_sync, config_error_sync, ready_sync})
  );

  // The acknowledge toggle and its last value run without reset, so a fabric
  // reset never shows a toggle that the core did not make
  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clock(clock),
    .async_in(core_start_acknowledge),
    .sync_out(acknowledge_sync)
  );

  always_ff @(posedge clock) begin
    acknowledge_last <= acknowledge_sync;
  end

  // Decode the address phase; HTRANS[0] and HWDATA[31:16] carry nothing here
  assign unused_inputs = ^{ahb_trans[0], ahb_wdata[31:16]};
  assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready;
  assign address_index = ahb_addr[5:2];
  assign address_mapped = (ahb_addr[7:6] == 2'b00) && (ahb_addr[1:0] == 2'b00)
                          && (address_index <= INDEX_PROGRESS);
  assign address_refused = (ahb_size != 3'd2) || !address_mapped
                           || (ahb_write && (address_index == INDEX_STATUS
                                             || address_index == INDEX_DEPTH
                                             || address_index == INDEX_PROGRESS));

  // Hold the address phase of a sampled transfer
  always_ff @(posedge clock) begin
    if (!bus_reset_n) begin
      phase_write <= 1'b0;
      phase_refused <= 1'b0;
      phase_index <= '0;
    end else if (ahb_readyout && address_phase) begin
      phase_write <= ahb_write;
      phase_refused <= address_refused;
      phase_index <= address_index;
    end
  end

  // Decide at the end of the wait state. The registers behind the front end
  // leave their synchronized reset two edges after the bus reset, and a
  // transfer that arrives first keeps waiting, so none is taken and lost.
  assign waiting = !ahb_readyout && !ahb_resp;
  assign decide = bus_reset_n && reset_n && waiting;

  // Check the write data as it is registered
  assign write_control = phase_write && !phase_refused && (phase_index == INDEX_CONTROL);
  assign write_config = phase_write && !phase_refused
                        && (phase_index >= INDEX_OMEGA) && (phase_index <= INDEX_STRIPS);
  assign write_width = write_config && (phase_index == INDEX_WIDTH);
  assign write_count = write_config && (phase_index == INDEX_ROWS || phase_index == INDEX_STRIPS);
  assign busy_read = busy_sync || start_pending;

  assign refused = phase_refused
                   || (write_config && (control_enable || busy_read))
                   || (write_width && (ahb_wdata[7:0] < WIDTH_MIN || ahb_wdata[7:0] > WIDTH_MAX))
                   || (write_count && ahb_wdata[15:0] == '0)
                   || (write_control && ahb_wdata[0] && !control_enable && !ready_sync)
                   || (write_control && !ahb_wdata[0] && start_pending);
  assign commit = decide && phase_write && !refused;
  assign start_write = write_control && commit && ahb_wdata[0] && !control_enable;

  // Step the response: idle, wait, ERROR first cycle, ERROR second cycle
  always_ff @(posedge clock) begin
    if (!bus_reset_n) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else if (decide) begin
      ahb_readyout <= !refused;
      ahb_resp <= refused;
    end else if (ahb_readyout) begin
      ahb_readyout <= !address_phase;
      ahb_resp <= 1'b0;
    end else if (ahb_resp) begin
      ahb_readyout <= 1'b1;
    end
  end

  // Write the registers
  always_comb begin
    enable_next = control_enable;
    omega_next = config_omega;
    rho_in_next = config_rho_in;
    ux_in_next = config_ux_in;
    uy_in_next = config_uy_in;
    width_next = config_width;
    rows_next = config_rows;
    strips_next = config_strips;
    if (commit) begin
      case (phase_index)
        INDEX_CONTROL: enable_next = ahb_wdata[0];
        INDEX_OMEGA: omega_next = ahb_wdata[OMEGA_BITS-1:0];
        INDEX_RHO_IN: rho_in_next = ahb_wdata[POP_BITS-1:0];
        INDEX_UX_IN: ux_in_next = ahb_wdata[POP_BITS-1:0];
        INDEX_UY_IN: uy_in_next = ahb_wdata[POP_BITS-1:0];
        INDEX_WIDTH: width_next = ahb_wdata[7:0];
        INDEX_ROWS: rows_next = ahb_wdata[15:0];
        INDEX_STRIPS: strips_next = ahb_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      control_enable <= 1'b0;
      config_omega <= 12'h800;
      config_rho_in <= '0;
      config_ux_in <= '0;
      config_uy_in <= '0;
      config_width <= WIDTH_MAX;
      config_rows <= 16'd1;
      config_strips <= 16'd1;
    end else begin
      control_enable <= enable_next;
      config_omega <= omega_next;
      config_rho_in <= rho_in_next;
      config_ux_in <= ux_in_next;
      config_uy_in <= uy_in_next;
      config_width <= width_next;
      config_rows <= rows_next;
      config_strips <= strips_next;
    end
  end

  // Hold a start pending from the write that sets ENABLE until the core
  // acknowledges its decision or READY falls with a core reset
  always_comb begin
    pending_next = start_pending;
    if (start_write) begin
      pending_next = 1'b1;
    end else if ((acknowledge_sync != acknowledge_last) || (ready_last && !ready_sync)) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      start_pending <= pending_next;
      ready_last <= ready_sync;
    end
  end

  // Request the run-progress word again as soon as the last one has been
  // acknowledged, and copy the word when the acknowledge arrives. The
  // acknowledge's synchronizer and its last value take no reset, as the start
  // acknowledge's do. The fabric reset's minimum length lets a handshake that
  // it cuts end before the first request after it.
  synchronizer #(.WIDTH(1)) u_progress_acknowledge_sync (
    .clock(clock),
    .async_in(core_progress_acknowledge),
    .sync_out(progress_acknowledge_sync)
  );

  always_ff @(posedge clock) begin
    progress_acknowledge_last <= progress_acknowledge_sync;
  end

  assign progress_take = progress_acknowledge_sync != progress_acknowledge_last;

  always_ff @(posedge clock) begin
    if (progress_take) begin
      progress_busy <= core_progress_busy;
      progress_done <= core_progress_done;
      progress_strips <= core_progress_strips;
    end
  end

  // Hide the word from the write that sets ENABLE until one requested after
  // the start flag fell, when the core had taken the start, has arrived, so
  // that no value of the previous run shows in the new one
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      progress_request <= 1'b0;
      progress_valid <= 1'b0;
      progress_stale <= 1'b0;
      progress_fresh <= 1'b0;
    end else begin
      if (progress_acknowledge_sync == progress_request) begin
        progress_request <= !progress_request;
      end
      if (progress_take) begin
        progress_valid <= 1'b1;
      end
      if (start_write) begin
        progress_stale <= 1'b1;
        progress_fresh <= 1'b0;
      end else if (progress_take && progress_fresh) begin
        progress_stale <= 1'b0;
        progress_fresh <= 1'b0;
      end else if (progress_stale && !start_pending && (progress_acknowledge_sync == progress_request)) begin
        progress_fresh <= 1'b1;
      end
    end
  end

  // BUSY reads 1 until a word has arrived after a fabric reset and while the
  // last word's BUSY is 1, so it falls with the word that raises DONE
  assign progress_shown = progress_valid && !progress_stale;
  assign status_busy = busy_read || !progress_valid || progress_busy;

  // Read at the decision edge
  always_comb begin
    read_value = '0;
    case (phase_index)
      INDEX_CONTROL: read_value[0] = control_enable;
      INDEX_STATUS: read_value[4:0] = {progress_shown && progress_done, frame_error_sync, ready_sync,
                                       config_error_sync, status_busy};
      INDEX_OMEGA: read_value[OMEGA_BITS-1:0] = config_omega;
      INDEX_RHO_IN: read_value[POP_BITS-1:0] = config_rho_in;
      INDEX_UX_IN: read_value[POP_BITS-1:0] = config_ux_in;
      INDEX_UY_IN: read_value[POP_BITS-1:0] = config_uy_in;
      INDEX_WIDTH: read_value[7:0] = config_width;
      INDEX_ROWS: read_value[15:0] = config_rows;
      INDEX_STRIPS: read_value[15:0] = config_strips;
      INDEX_DEPTH: read_value[3:0] = 4'(DEPTH);
      INDEX_PROGRESS: read_value[15:0] = progress_shown ? progress_strips : 16'd0;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!bus_reset_n) begin
      ahb_rdata <= '0;
    end else if (decide && !phase_write && !refused) begin
      ahb_rdata <= read_value;
    end else begin
      ahb_rdata <= '0;
    end
  end

endmodule
