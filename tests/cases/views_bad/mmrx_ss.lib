library (mmrx_ss) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0,0.05");
  }
  cell ("mmrx") {
    pin("apb_paddr[0]") {
      direction : input;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("fab_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("1.0,1.2",\
 "1.1,1.3");
        }
        cell_fall(template_2) {
 values("1.0,1.2",\
 "1.1,1.3");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("1.0,1.2",\
 "1.1,1.3");
        }
        cell_fall(template_2) {
 values("1.0,1.2",\
 "1.1,1.3");
        }
      }
    }
    pin("rx0_sop") {
      direction : input;
    }
    pin("rx0_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.05,0.06",\
 "0.07,0.08");
        }
        fall_constraint(template_1) {
 values("0.04,0.06",\
 "0.07,0.08");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("0.10,0.12",\
 "0.11,0.13");
        }
        fall_constraint(template_1) {
 values("0.09,0.12",\
 "0.11,0.13");
        }
      }
    }
  }
}
