// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Keep the cell even where its clock has no loads yet, as the group gates have until placement assigns registers.
  (* dont_touch = "true" *)
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
