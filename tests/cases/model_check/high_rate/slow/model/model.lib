/* Port timing model of the judge's tests, with made-up figures */
library (ogallala_pbm_high_rate_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,0.02,0.04,0.1");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.1");
    index_2("0.002,0.03");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.1");
    index_2("0,0.1");
  }
  /* Not carried: rst_mem_n is bounded by set_max_delay -ignore_clock_latency 8.000 to its
     reset synchronizer in clk_mem (2.746 ns of the bound used), which Liberty cannot hold. */
  cell (ogallala_pbm) {
    pin("clk_mem") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("1.7835,1.7935,1.8035,1.8335");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("2.4857,2.4907,2.5007,2.5307");
        }
      }
    }
    pin("clk_hr") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("1.4390,1.4440,1.4540,1.4840");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("1.9927,1.9977,2.0077,2.0377");
        }
      }
    }
    pin("clk_lr") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("1.4800,1.4850,1.4950,1.5250");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("1.6607,1.6657,1.6757,1.7057");
        }
      }
    }
    pin("rst_mem_n") {
      direction : input;
    }
    pin("s_axis_tdata[17]") {
      direction : input;
      timing() {
        related_pin : "clk_mem";
        timing_type : setup_rising;
        rise_constraint(check) {
          values("0.4120,0.4300",\
                 "0.3900,0.4100");
        }
        fall_constraint(check) {
          values("0.4300,0.4500",\
                 "0.4100,0.4300");
        }
      }
      timing() {
        related_pin : "clk_mem";
        timing_type : hold_rising;
        rise_constraint(check) {
          values("-0.1530,-0.1400",\
                 "-0.1300,-0.1200");
        }
        fall_constraint(check) {
          values("-0.1415,-0.1300",\
                 "-0.1200,-0.1100");
        }
      }
    }
    pin("s_axis_tready") {
      direction : output;
      timing() {
        related_pin : "clk_mem";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.0880,3.1560",\
                 "3.1400,3.2080");
        }
        rise_transition(delay) {
          values("0.0300,0.1500",\
                 "0.0300,0.1500");
        }
        cell_fall(delay) {
          values("3.0710,3.1380",\
                 "3.1230,3.1900");
        }
        fall_transition(delay) {
          values("0.0280,0.1300",\
                 "0.0280,0.1300");
        }
      }
      timing() {
        related_pin : "clk_mem";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("2.9230,2.9900",\
                 "2.9750,3.0420");
        }
        rise_transition(delay) {
          values("0.0300,0.1500",\
                 "0.0300,0.1500");
        }
        cell_fall(delay) {
          values("2.9050,2.9720",\
                 "2.9570,3.0240");
        }
        fall_transition(delay) {
          values("0.0280,0.1300",\
                 "0.0280,0.1300");
        }
      }
    }
    bus("mod0_data") {
      bus_type : mod0_data;
      direction : output;
    pin("mod0_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_hr";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.5400,2.6100",\
                 "2.5900,2.6600");
        }
        cell_fall(delay) {
          values("2.5280,2.5980",\
                 "2.5780,2.6480");
        }
      }
    }
    }
  }
}
