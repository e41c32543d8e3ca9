/* hand-written case for make views-selftest: clock_tree.lib with core_clk's minimum above its maximum,
   the rising edge's values those of release 1.1's SS view of run R2 (441.9 and 322.9 ps), the
   falling edge's made up alike */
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
          values("441.900");
        }
        cell_fall(scalar) {
          values("458.200");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("322.900");
        }
        cell_fall(scalar) {
          values("339.700");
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
