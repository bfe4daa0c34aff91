/* est_ready with a short cell_fall table */
library (blencathra_eq_tt_025C_1v80) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050,  0.00183,  0.00668,  0.02442");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("blencathra_eq") {
    area : 3599679.750 
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.0154;
    }
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 0.0158;
    }
    pin("clk_smp") {
      direction : input;
      clock : true;
      capacitance : 0.0135;
    }
    pin("est_ready") {
      direction : output;
      capacitance : 0.0056;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050,  0.00183,  0.00668,  0.02442");
          values("6.90000,6.92000,6.95000,7.01000");
        }
        cell_fall(template_1) {
          index_1("0.00050,  0.00183,  0.00668,  0.02442");
          values("6.80000,6.82000,6.85000");
        }
      }
    }
    pin("est_valid") {
      direction : input;
      capacitance : 0.0078;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("3.55701");
        }
        fall_constraint(scalar) {
          values("3.40000");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-2.96573");
        }
        fall_constraint(scalar) {
          values("-3.10000");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      capacitance : 0.0024;
      timing() {
        related_pin : "clk_reg";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050,  0.00183,  0.00668,  0.02442");
          values("3.85000,3.87000,3.90000,3.96000");
        }
        cell_fall(template_1) {
          index_1("0.00050,  0.00183,  0.00668,  0.02442");
          values("3.80000,3.82000,3.85000,3.91000");
        }
      }
    }
    pin("reg_req") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk_reg";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.51308");
        }
        fall_constraint(scalar) {
          values("0.50000");
        }
      }
      timing() {
        related_pin : "clk_reg";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.16249");
        }
        fall_constraint(scalar) {
          values("-0.20000");
        }
      }
    }
    pin("smp_valid") {
      direction : input;
      capacitance : 0.0089;
      timing() {
        related_pin : "clk_smp";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.47625");
        }
        fall_constraint(scalar) {
          values("0.45000");
        }
      }
      timing() {
        related_pin : "clk_smp";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.19080");
        }
        fall_constraint(scalar) {
          values("-0.21000");
        }
      }
    }
    pin("sym_ready") {
      direction : input;
      capacitance : 0.0140;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("3.26250");
        }
        fall_constraint(scalar) {
          values("2.70945");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.26188");
        }
        fall_constraint(scalar) {
          values("-0.47468");
        }
      }
    }
    pin("sym_valid") {
      direction : output;
      capacitance : 0.0173;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050,  0.00183,  0.00668,  0.02442");
          values("7.00000,7.02000,7.05000,7.11000");
        }
        cell_fall(template_1) {
          index_1("0.00050,  0.00183,  0.00668,  0.02442");
          values("6.90000,6.92000,6.95000,7.01000");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.0073;
      timing() {
        related_pin : "clk_smp";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.20000");
        }
        fall_constraint(scalar) {
          values("1.10000");
        }
      }
      timing() {
        related_pin : "clk_smp";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.30000");
        }
        fall_constraint(scalar) {
          values("0.35000");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0073;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("4.06243");
        }
        fall_constraint(scalar) {
          values("3.90000");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.45942");
        }
        fall_constraint(scalar) {
          values("0.40000");
        }
      }
    }
    }
  }

}
