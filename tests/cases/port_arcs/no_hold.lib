/* ----------------------------------------------------------------------------
   no_hold.lib  Test block Liberty with setup-only rst_n and test_en
   ---------------------------------------------------------------------------- */
library (test_block_SS) {
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage                    : 0.63;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("test_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("test_block") {
    area : 10.000 
    pin("clk_a") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("50.00000");
        }
      }
    }
    pin("clk_b") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("50.00000");
        }
      }
    }
    pin("in_valid") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-20.00000");
        }
      }
    }
    pin("test_en") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      capacitance : 0.0000;
    pin("in_data[3]") {
      direction : input;
      capacitance : 1.0000;
    }
    pin("in_data[2]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    pin("in_data[1]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    pin("in_data[0]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
      capacitance : 0.0000;
    pin("out_data[1]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_b";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
      }
    }
    pin("out_data[0]") {
      direction : output;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_b";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
      }
    }
    }
    bus("test_in") {
      bus_type : test_in;
      direction : input;
      capacitance : 0.0000;
    pin("test_in[1]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_b";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    pin("test_in[0]") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
    }
    }
  }

}
