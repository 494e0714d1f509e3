// Metal-programmable revision field

module metal_revision #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  // Pair a tie-high and a tie-low cell for each bit
  // Both cells of a pair are kept and placed side by side, so that a change in metal alone can move the bit's net to the other cell.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    if (VALUE[bit_index]) begin : gen_high
      assign value[bit_index] = high;
    end
    else begin : gen_low
      assign value[bit_index] = low;
    end
  end

endmodule
