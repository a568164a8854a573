library (ipe_top_ss) {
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
          values("395.50000");
        }
        cell_fall(scalar) {
          values("407.50000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("511.90000");
        }
        cell_fall(scalar) {
          values("523.90000");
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
          values("-180.50");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("230.20");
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
          values("856.06,859.04,864.37,874.43");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("845.06,847.76,852.29,860.30");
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
          values("856.06,859.04,864.37,874.43");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000");
          values("845.06,847.76,852.29,860.30");
        }
      }
    }
  }
}
