/* Timing model of the figures test, in the shape of the hand-off's models, the first two points of each table typed in from the SS model of layout r19 */
library (dcmp_SS) {
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,5");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.1703,2.88");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10");
    index_2("1.4617,2.88");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5");
    index_2("0,5");
  }
  cell ("dcmp") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 9.2253;
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("914.00671");
        }
        fall_constraint(scalar) {
          values("914.00671");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("144.88,146.34");
        }
        cell_fall(template_1) {
 values("145.5,147.02");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("199.54,201.02");
        }
        cell_fall(template_1) {
 values("200.47,202");
        }
      }
    }
    pin("lc_valid") {
      direction : output;
      capacitance : 0.1703;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("356.55,366.84",\
 "362.1,372.4");
        }
        cell_fall(template_2) {
 values("348.26,357.29",\
 "353.81,362.85");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("377.87,388.2",\
 "383.4,393.73");
        }
        cell_fall(template_2) {
 values("369.11,378.21",\
 "374.64,383.74");
        }
      }
    }
    pin("mc_last") {
      direction : input;
      capacitance : 1.1601;
    }
    pin("mc_ready") {
      direction : output;
      capacitance : 1.4617;
      timing() {
        related_pin : "mc_last";
        timing_sense : negative_unate;
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("63.85,69.24",\
 "66.57,71.97");
        }
        cell_fall(template_3) {
 values("59.87,64.62",\
 "65.62,70.37");
        }
      }
      timing() {
        related_pin : "mc_last";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise(template_3) {
 values("68.82,74.22",\
 "71.55,76.95");
        }
        cell_fall(template_3) {
 values("64.32,69.08",\
 "70.05,74.8");
        }
      }
    }
    bus("mc_data") {
      bus_type : mc_data_bus;
      direction : input;
    pin("mc_data[0]") {
      direction : input;
      capacitance : 8.8599;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_4) {
 values("87.06,85.34",\
 "88.61,86.89");
        }
        fall_constraint(template_4) {
 values("107.19,105.48",\
 "108.74,107.03");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_4) {
 values("-26.94,-25.05",\
 "-28.33,-26.44");
        }
        fall_constraint(template_4) {
 values("-39.47,-37.56",\
 "-40.86,-38.95");
        }
      }
    }
    }
  }
}
