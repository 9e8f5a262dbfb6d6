/* Liberty compare case: the hold arc of lane_sample[0] is missing */
library (case_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("10,80");
    index_2("10,80");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,80");
    index_2("2,20");
  }
  cell ("sarez_lto") {
    pin("clk_dsp") {
      direction : input;
      clock : true;
    }
    pin("lane_sample[0]") {
      direction : input;
      timing() {
        related_pin : "clk_dsp";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("40.0,45.0", "38.0,43.0");
        }
      }
    }
    pin("lane_preset_req[0]") {
      direction : output;
      timing() {
        related_pin : "clk_dsp";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("300.0,320.0", "305.0,325.0");
        }
      }
      timing() {
        related_pin : "clk_dsp";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("310.0,330.0", "315.0,335.0");
        }
      }
    }
  }
}
