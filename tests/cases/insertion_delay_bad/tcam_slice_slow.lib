library (tcam_slice_slow) {
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("5,40");
  }
  cell (tcam_slice) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_1) {
 values("600.00,606.00");
        }
        cell_fall(template_1) {
 values("650.00,656.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("700.00,706.00");
        }
        cell_fall(template_1) {
 values("750.00,756.00");
        }
      }
    }
    pin("key_valid") {
      direction : input;
    }
  }
}
