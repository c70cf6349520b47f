# ------------------------------------------------------------------
# handoff.sdc : small hand-off SDC of the read-back judge's case
# ------------------------------------------------------------------

current_design ogallala_pbm

# In operation test_mode is low.
set_case_analysis 0 [get_ports test_mode]

create_clock -name clk_mem -period 8.000 [get_ports clk_mem]
set_input_delay -clock clk_mem -reference_pin [get_pins {u_ingest.beat_valid$_DFF_PN0_/CLK}] -max 4.000 [get_ports {s_axis_tdata[*]}]
set_propagated_clock [get_clocks clk_mem]
