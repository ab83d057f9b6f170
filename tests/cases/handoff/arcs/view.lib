/* A block with one registered input, one registered output and one path through */
library (blk_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,11");
  }
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("500");
        }
      }
    }
    pin("a") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {
 values("10,12",\
 "14,16");
        }
        fall_constraint(check) {
 values("20,22",\
 "24,26");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {
 values("30,32",\
 "34,36");
        }
        fall_constraint(check) {
 values("40,42",\
 "44,46");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("90,100",\
 "110,120");
        }
        cell_fall(delay) {
 values("190,200",\
 "210,220");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("100,110",\
 "120,130");
        }
        cell_fall(delay) {
 values("200,210",\
 "220,230");
        }
      }
      timing() {
        related_pin : "a";
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("40,50",\
 "60,70");
        }
        cell_fall(delay) {
 values("42,52",\
 "62,72");
        }
      }
      timing() {
        related_pin : "a";
        timing_type : combinational;
        cell_rise(delay) {
 values("50,60",\
 "70,80");
        }
        cell_fall(delay) {
 values("52,62",\
 "72,82");
        }
      }
    }
  }
}
