library (esch_slice_slow) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("esch_slice") {
    pin("pb_deq_ready") {
      direction : input;
      capacitance : 1.3710;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("119.89855");
        }
        fall_constraint(scalar) {
          values("108.74617");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("107.11057");
        }
        fall_constraint(scalar) {
          values("128.10690");
        }
      }
    }
  }
}
