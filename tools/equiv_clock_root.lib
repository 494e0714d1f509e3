/* Clock root mux box */
library (equiv_clock_root) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);

  /* No function, so the checker takes it for a box and compares its pins. */
  cell (CLOCK_ROOT_MUX) {
    pin (A1) { direction : input; capacitance : 1; }
    pin (A2) { direction : input; capacitance : 1; }
    pin (B1) { direction : input; capacitance : 1; }
    pin (B2) { direction : input; capacitance : 1; }
    pin (Y) { direction : output; }
  }
}
