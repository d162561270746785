/* A lane view written before the clock tree: the clock window is the
   port's own wire, about 20 ps, where the routed lane's is 200 to 270 ps. */
library (ess_lane_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("1,50");
  }
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0,80");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  cell ("ess_lane") {
    area : 800.0;
    is_macro_cell : true;
    pin("amp_data") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(slew_load) {
          values("60,80", "65,85");
        }
        cell_fall(slew_load) {
          values("60,80", "65,85");
        }
        rise_transition(slew_load) {
          values("10,40", "10,40");
        }
        fall_transition(slew_load) {
          values("10,40", "10,40");
        }
      }
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 8.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew) {
          values("18,22");
        }
        cell_fall(slew) {
          values("18,22");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew) {
          values("21,25");
        }
        cell_fall(slew) {
          values("21,25");
        }
      }
    }
    pin("idx_valid") {
      direction : input;
      capacitance : 1.4;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("-70,-72", "-68,-70");
        }
        fall_constraint(check) {
          values("-70,-72", "-68,-70");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("190,195", "188,193");
        }
        fall_constraint(check) {
          values("190,195", "188,193");
        }
      }
    }
    pin("scan_in") {
      direction : input;
      capacitance : 0.6;
    }
  }
}
