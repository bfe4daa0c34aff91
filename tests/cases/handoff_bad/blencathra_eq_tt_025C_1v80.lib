library (blencathra_eq_tt_025C_1v80) {
  cell ("blencathra_eq") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
      }
    }
    pin("clk_smp") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
      }
    }
    pin("clk_reg") {
      direction : input;
      clock : false;
      timing() {
        timing_type : max_clock_tree_path;
      }
    }

  }
}
