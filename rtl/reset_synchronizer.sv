// Reset synchronizer

// Assertion is also taken through the two flops, because ASAP7's scan flops
// have no asynchronous reset. The clock must run while the reset is held.
module reset_synchronizer (
  input  logic clock,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  synchronizer #(.WIDTH(1)) u_sync (
    .clock(clock),
    .async_in(async_reset_n),
    .sync_out(sync_reset_n)
  );

endmodule
