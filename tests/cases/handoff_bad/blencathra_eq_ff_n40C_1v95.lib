library (blencathra_eq_ff_n40C_1v95) {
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
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
      }
    }
    bus("est_data") {
      direction : input;
    }
  }
}
