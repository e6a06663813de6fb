/* Timing model of the hand-off check's small layout at TT, its figures typed in from OpenSTA */
library (dcmp_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  cell (dcmp) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.55;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.1;
    }
    pin (d_in) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.41"); }
        fall_constraint (scalar) { values ("3.41"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10.64"); }
        fall_constraint (scalar) { values ("10.64"); }
      }
    }
    pin (q_out) {
      direction : output;
      capacitance : 0.45;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("59.62"); }
        cell_fall (scalar) { values ("59.15"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("58.06"); }
        cell_fall (scalar) { values ("57.70"); }
      }
    }
  }
}
