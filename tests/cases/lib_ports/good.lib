library (small_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";

  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("0.5,5,50");
  }
  lu_table_template(clock_2) {
    variable_1 : input_net_transition;
    index_1("0,80");
  }

  cell ("small") {
    area : 12.5
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.62;
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("950.5");
        }
        fall_constraint(scalar) {
          values("950.5");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(clock_2) {
          values("300, 320");
        }
        cell_fall(clock_2) {
          values("310, 330");
        }
      }
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 1.1;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-40, -20", \
                 "-50, -30");
        }
        fall_constraint(constraint_2x2) {
          values("-45, -25", \
                 "-55, -35");
        }
      }
    }
    pin("host_req_valid") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("100, 120", \
                 "90, 110");
        }
        fall_constraint(constraint_2x2) {
          values("105, 125", \
                 "95, 115");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("60, 50", \
                 "70, 60");
        }
        fall_constraint(constraint_2x2) {
          values("65, 55", \
                 "75, 65");
        }
      }
    }
    bus("host_req_data") {
      bus_type : host_req_data;
      direction : input;
      pin("host_req_data[1]") {
        capacitance : 0.7;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(constraint_2x2) {
            values("130, 150", \
                   "120, 140");
          }
          fall_constraint(constraint_2x2) {
            values("135, 155", \
                   "125, 145");
          }
        }
      }
      pin("host_req_data[0]") {
        capacitance : 0.7;
        timing() {
          related_pin : "clk_core";
          timing_type : hold_rising;
          rise_constraint(constraint_2x2) {
            values("80, 70", \
                   "90, 80");
          }
          fall_constraint(constraint_2x2) {
            values("85, 75", \
                   "95, 85");
          }
        }
      }
    }
    pin("host_rsp_valid") {
      direction : output;
      capacitance : 0.5;
      max_capacitance : 50;
      /* early times stand in the arc with an sdf_cond */
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x3) {
          values("400, 420, 500", \
                 "410, 430, 510");
        }
        cell_fall(delay_2x3) {
          values("395, 415, 490", \
                 "405, 425, 500");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
          values("440, 460, 540", \
                 "450, 470, 560");
        }
        cell_fall(delay_2x3) {
          values("435, 455, 530", \
                 "445, 465, 545");
        }
      }
    }
  }
}
