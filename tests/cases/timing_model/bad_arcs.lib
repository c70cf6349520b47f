/* ---------------------------------------------------------------
 * bad_arcs.lib : port model that reads clean but loses an arc
 * --------------------------------------------------------------- */
library (bad_arcs) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;

  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.0);

  lu_table_template (check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01000,0.10000");
    index_2 ("0.01000,0.10000");
  }

  cell (dropped_arc) {
    area : 1.0;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin ("clk") {
      direction : input;
      capacitance : 0.001000;
      clock : true;
    }

    /* The setup arc carries a timing type that Liberty does not know,
       and the reader drops it without a message. */
    pin ("data_in") {
      direction : input;
      capacitance : 0.001000;
      timing () {
        related_pin : "clk";
        timing_type : setup_riseing;
        rise_constraint (check) {
          values("0.10000,0.20000", \
                  "0.30000,0.40000");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check) {
          values("0.10000,0.20000", \
                  "0.30000,0.40000");
        }
      }
    }
  }
}
