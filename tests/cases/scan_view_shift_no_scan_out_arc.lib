/* The shift view of the same block, in which scan_out has lost its arc from scan_clk: scan_view_arcs.py must refuse it. */
library (case_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }
  cell (case_block) {
    pin("clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "scan_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("100,120");
        }
      }
    }
    pin("scan_out") {
      direction : output;
    }
  }
}
