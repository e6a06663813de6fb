/* Timing model of the hand-off check's small layout at SS, its figures typed in from OpenSTA */
library (dcmp_SS) {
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
        rise_constraint (scalar) { values ("24.59"); }
        fall_constraint (scalar) { values ("24.59"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("16.06"); }
        fall_constraint (scalar) { values ("16.06"); }
      }
    }
    pin (q_out) {
      direction : output;
      capacitance : 0.45;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("91.80"); }
        cell_fall (scalar) { values ("88.60"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("89.34"); }
        cell_fall (scalar) { values ("86.27"); }
      }
    }
  }
}
