/* ---------------------------------------------------------------
 * bad_model.lib : port model that the reader warns about
 * --------------------------------------------------------------- */
library (bad_model) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);

  lu_table_template (check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01,0.1");
    index_2 ("0.01,0.1");
  }

  /* The header has no thresholds and no nominal voltage, and the output
     has neither a function nor an arc that can be read. */
  cell (faulty_tables) {
    area : 1.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
    }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (missing_template) {
          values ("0.1,0.2", "0.3,0.4");
        }
      }
    }
  }
}
