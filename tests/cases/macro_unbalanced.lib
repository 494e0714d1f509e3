library(macro_unbalanced) {
    time_unit : "1ns";
    leakage_power_unit : "1uW";
    cell(macro_unbalanced) {
        area : 10.0;
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(scalar) {
                    values ("1.0");
                }
            }
        }
        pin(d) {
            direction : input;
            timing() {
                related_pin : "clk";
                timing_type : setup_rising;
        }
        cell_leakage_power : 1.0;
    }
}
