// Static clock select

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux, so an AND-OR gate with an inverted select stands in, as select is a static mode pin.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
