library (case_two_clocks_fast) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("cfg_clk") {
      direction : input;
      clock : true;
    }
    pin("r") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("500.00000,502.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("500.00000,502.00000");
        }
      }
      timing() {
        related_pin : "cfg_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("400.00000,402.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("410.00000,412.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("5.0");
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
      pin("q[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("1.44000,  2.88000");
            values("300.00000,302.00000");
          }
          rise_transition(template_1) {
            index_1("1.44000,  2.88000");
            values("7.00000,11.00000");
          }
          cell_fall(template_1) {
            index_1("1.44000,  2.88000");
            values("310.00000,312.00000");
          }
          fall_transition(template_1) {
            index_1("1.44000,  2.88000");
            values("7.00000,10.00000");
          }
        }
      }
      pin("q[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("1.44000,  2.88000");
            values("250.00000,252.00000");
          }
          cell_fall(template_1) {
            index_1("1.44000,  2.88000");
            values("260.00000,262.00000");
          }
        }
      }
    }
  }
}
