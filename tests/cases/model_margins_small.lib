/* A small engine model in the layout of the timing-model writer's output, for the model margin test
   (tests/cases/model_margins_fault.tcl). Written for this project. */
library (tf_engine_small) {
  comment : "";
  time_unit : "1ps";
  cell ("tf_engine") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("res_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("300.00,310.00",\
 "320.00,330.00");
        }
        rise_transition(template_4) {
 values("20.00,30.00");
        }
        cell_fall(template_3) {
 values("301.00,311.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("350.00,360.00");
        }
        cell_fall(template_3) {
 values("351.00,361.00");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_16) {
 values("100.00,90.00");
        }
        fall_constraint(template_16) {
 values("110.00,95.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_16) {
 values("160.00,170.00",\
 "150.00,165.00");
        }
        fall_constraint(template_16) {
 values("171.00,181.00");
        }
      }
    }
    bus("cmb_data") {
    pin("cmb_data[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_16) {
 values("10.00,11.00");
        }
        fall_constraint(template_16) {
 values("12.00,13.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_16) {
 values("40.00,41.00");
        }
        fall_constraint(template_16) {
 values("42.00,43.00");
        }
      }
    }
    }
  }
}
