// Writer credit counter

module credit_counter
  import lbm_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic check_enable,
  input  logic spend,
  input  logic credit_return,
  output logic available,
  output logic full
);

  localparam int COUNT_BITS = $clog2(WRITER_ENTRIES + 1);

  logic                  return_pending;
  logic [COUNT_BITS-1:0] credits;

  // Register the return once more at this end of the row
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      return_pending <= 1'b0;
    end else begin
      return_pending <= credit_return;
    end
  end

  // Count free writer entries; a spend and a return in one cycle cancel.
  // The flag for a free credit is kept in a register, since the feeder's
  // issue decision reads it
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits <= COUNT_BITS'(WRITER_ENTRIES);
      available <= 1'b1;
    end else if (spend && !return_pending) begin
      credits <= credits - 1'b1;
      available <= credits != COUNT_BITS'(1);
    end else if (return_pending && !spend) begin
      credits <= credits + 1'b1;
      available <= 1'b1;
    end
  end

  assign full = credits == COUNT_BITS'(WRITER_ENTRIES);

  // Check the count against the writer's size, once a reset has acted
  always_ff @(posedge clock) begin
    if (check_enable) begin
      assert (credits <= COUNT_BITS'(WRITER_ENTRIES))
        else $error("credit_counter: %0d credits, more than the writer holds", credits);
      assert (available == (credits != '0))
        else $error("credit_counter: free-credit flag disagrees with the count");
      assert (!(spend && !return_pending && credits == '0))
        else $error("credit_counter: credit spent with none left");
      assert (!(return_pending && !spend && full))
        else $error("credit_counter: credit returned with all credits held");
    end
  end

endmodule
