// Row-buffer macro wrapper

module row_buffer_ram
  import lbm_pkg::*;
(
  input  logic                        clock,
  input  logic                        check_enable,
  input  logic                        read_enable,
  input  logic [ROWBUF_ADDR_BITS-1:0] read_address,
  output logic [ROWBUF_DATA_BITS-1:0] read_data,
  input  logic                        write_enable,
  input  logic [ROWBUF_ADDR_BITS-1:0] write_address,
  input  logic [ROWBUF_DATA_BITS-1:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clock),
    .wclk(clock),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rdata_out(read_data),
    .waddr_in(write_address),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({ROWBUF_DATA_BITS{1'b1}})
  );

  // Check that no cycle reads and writes one word. The check waits for
  // check_enable, which rises only after a reset has reached every register,
  // because a simulation from a random start state holds any enables before it.
  always_ff @(posedge clock) begin
    if (check_enable && read_enable === 1'b1 && write_enable === 1'b1) begin
      assert (read_address !== write_address)
        else $error("row_buffer_ram: read and write of word %0d in one cycle", read_address);
    end
  end

endmodule
