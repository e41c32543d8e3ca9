/* hand-written case for make views-selftest: the clock pins of a timing view in the form that
   write_timing_model writes, with values at the arrivals of arrivals.txt */
library (gsdf_top_case) {
  cell ("gsdf_top") {
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.2000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("455.000");
        }
        cell_fall(scalar) {
          values("471.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("560.000");
        }
        cell_fall(scalar) {
          values("583.000");
        }
      }
    }
    pin("ctrl_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("401.000");
        }
        cell_fall(scalar) {
          values("420.000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("470.000");
        }
        cell_fall(scalar) {
          values("492.000");
        }
      }
    }
  }
}
