library (ipe_top_tt) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000");
  }
  cell (ipe_top) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("311.50000");
        }
        cell_fall(scalar) {
          values("323.50000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("392.00000");
        }
        cell_fall(scalar) {
          values("404.00000");
        }
      }
    }
    pin("reg_clk") {
      direction : input;
      clock : true;
    }
    pin("ib_ready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-130.80");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("170.40");
        }
      }
    }
    pin("ib_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("640.31,643.29,648.62,658.68");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("629.31,632.01,636.54,644.55");
        }
      }
    }
    pin("reg_ack") {
      direction : output;
      timing() {
        related_pin : "reg_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("640.31,643.29,648.62,658.68");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("629.31,632.01,636.54,644.55");
        }
      }
    }
  }
}
