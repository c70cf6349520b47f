# ---------------------------------------------------------------
# congestion.tcl : trial global route of the placed block
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
source $flow_dir/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# The router writes no report when nothing is crowded, so an old one must not stay.
file delete -force $report_dir/congestion.rpt
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
