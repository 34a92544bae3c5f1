/* Bad input for the lane views check of scripts/measure_targets.tcl: one
   output with a clock-to-output arc. Given as both the SS and the FF view it
   stands for a fast view written with the slow corner loaded, which the
   check must refuse. Written by hand. */
library (measure_view) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 10");
  }
  cell (measure_view) {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin ("res_valid") {
      direction : output;
      capacitance : 0.5;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          values ("398.4, 410.2", \
                  "402.0, 414.1");
        }
        cell_fall (template_1) {
          values ("399.0, 411.3", \
                  "403.2, 415.0");
        }
      }
    }
  }
}
