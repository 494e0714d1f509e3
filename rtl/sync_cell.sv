// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset, so a level keeps crossing while either domain is in reset.
  (* keep, async_reg = "true" *) logic meta_q;
  (* keep, async_reg = "true" *) logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
