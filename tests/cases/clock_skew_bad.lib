/* Timing view of the skewed partition, stating no clock insertion */
library (clock_skew_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  cell ("clock_skew_bad") {
    pin ("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.5;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("0.0");
        }
        cell_fall (scalar) {
          values ("0.0");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("0.0");
        }
        cell_fall (scalar) {
          values ("0.0");
        }
      }
    }
    pin ("in_a") {
      direction : input;
      capacitance : 0.5;
    }
    pin ("out_b") {
      direction : output;
    }
  }
}
