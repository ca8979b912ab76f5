library(baldachin_sfb_fast) {
  time_unit                      : "1ns";
  capacitive_load_unit (1,pF);
  cell("baldachin_sfb") {
    pin("sw_valid") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-2.20000");
        }
        fall_constraint(scalar) {
          values("-2.20000");
        }
      }
    }
    pin("fmt_valid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.03900");
          values("4.00000,4.38000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.03900");
          values("3.90000,4.28000");
        }
      }
    }
  }
}
