// Two-flop synchronizer

// RESET_ENABLED adds a synchronous reset to RESET_VALUE; reset_n is then
// the receiving domain's synchronized reset.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter bit RESET_ENABLED = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clock,
  input  logic reset_n = 1'b1,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clock) begin
    if (RESET_ENABLED && !reset_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
