# ---------------------------------------------------------------
# timing.tcl : timing of a saved stage in one mode
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
read_sdc $::env(MODE_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl

estimate_parasitics -placement
source $flow_dir/report.tcl
