/* Clock gate box */
library (equiv_clock_gate) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);

  /* No function, so the checker takes it for a box and compares its pins. */
  cell (CLOCK_GATE_BOX) {
    pin (CLK) { direction : input; capacitance : 1; clock : true; }
    pin (ENA) { direction : input; capacitance : 1; }
    pin (SE) { direction : input; capacitance : 1; }
    pin (GCLK) { direction : output; }
  }
}
