library (views_bad_fast_1p32V_m40C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.08;
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.05,0.5");
    index_2("0.01,0.1");
  }
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.05,0.5");
    index_2("0.05,0.5");
  }
  type (data_in) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type (data_out) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell (views_bad) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint (scalar) {
          values ("2.10");
        }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint (check_template) {
          values ("0.10,0.12", "0.11,0.13");
        }
      }
    }
    pin (valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_template) {
          values ("0.20,0.25", "0.22,0.27");
        }
        cell_fall (delay_template) {
          values ("0.20,0.25", "0.22,0.27");
        }
      }
    }
    pin (stop_clk_req) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_template) {
          values ("0.02,0.03", "0.03,0.04");
        }
      }
    }
    pin (stop_clk_ack) {
      direction : output;
      timing () {
        related_pin : "rst_n";
        timing_type : rising_edge;
        cell_rise (delay_template) {
          values ("0.20,0.25", "0.22,0.27");
        }
      }
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.01;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_template) {
          values ("0.10,0.12", "0.11,0.13");
        }
      }
    }
    bus (data_in) {
      bus_type : data_in;
      direction : input;
      pin (data_in[0]) {
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (check_template) {
            values ("0.10,0.12", "0.11,0.13");
          }
        }
      }
      pin (data_in[1]) {
      }
      pin (data_in[2]) {
      }
      pin (data_in[3]) {
      }
    }
    bus (data_out) {
      bus_type : data_out;
      direction : output;
      pin (data_out[0]) {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_template) {
            values ("0.20,0.25", "0.22,0.27");
          }
        }
      }
      pin (data_out[1]) {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_template) {
            values ("0.20,0.25", "0.22,0.27");
          }
        }
      }
      pin (data_out[2]) {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_template) {
            values ("0.58,0.70", "0.63,0.75");
          }
        }
      }
      pin (data_out[3]) {
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_template) {
            values ("0.20,0.25", "0.22,0.27");
          }
        }
      }
    }
  }
}
