# ---------------------------------------------------------------
# route.tcl : global route, antennas and detailed route
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl
set_dont_use $layout_dont_use

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ===============================================================
# Layers
# ===============================================================

# Metal1 holds the cell pins and rails. The clock trunks and upper tree
# levels keep to Metal4 and Metal5, as in the clock stage.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ===============================================================
# Global route
# ===============================================================

# The router copies the markers of an earlier global route into the report
# of a route that stores none, so they are cleared before each route.
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Each marker of the congestion report is one crowded global-route cell.
proc crowded_cells {congestion} {
    set count 0
    if {[file exists $congestion]} {
        set markers [open $congestion]
        foreach line [split [read $markers] "\n"] {
            if {[string match "*bbox*" $line]} {
                incr count
            }
        }
        close $markers
    }
    return $count
}

# Overflow is let through here so that it can be reported and drawn.
set congestion $report_dir/congestion.rpt
file delete -force $congestion
clear_route_markers
global_route -allow_congestion -congestion_report_file $congestion -verbose
set first_overflow [crowded_cells $congestion]

# ===============================================================
# Repair on global routes
# ===============================================================

# Hold keeps the tree stage's margin for the SRAM inputs.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.100
detailed_placement
check_placement -verbose
global_connect

file delete -force $congestion
clear_route_markers
global_route -allow_congestion -congestion_report_file $congestion -verbose
set overflow [crowded_cells $congestion]
set summary [open $report_dir/overflow.txt w]
puts $summary "global route overflow markers: $overflow (before repair: $first_overflow)"
close $summary

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/global_route_slack.txt
report_worst_slack -min -digits 3 >> $report_dir/global_route_slack.txt
report_tns -digits 3 >> $report_dir/global_route_slack.txt

write_db $::env(STAGE_DIR)/global_route.odb
write_def $::env(STAGE_DIR)/global_route.def
# A build may let a few crowded cells through to the detailed router, whose
# own check then judges them (ROUTE_CROWDED_ALLOWED, 0 unless given).
set allowed [expr {[info exists ::env(ROUTE_CROWDED_ALLOWED)] ? $::env(ROUTE_CROWDED_ALLOWED) : 0}]
if {$overflow > $allowed} {
    error "global route leaves $overflow crowded cells (see $congestion); detailed route not started"
}

# ===============================================================
# Antennas
# ===============================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# ===============================================================
# Detailed route
# ===============================================================

detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

# ===============================================================
# Reports and outputs
# ===============================================================

estimate_parasitics -global_routing
source $flow_dir/report.tcl

write_db $::env(STAGE_DIR)/$design_top.odb
write_def $::env(STAGE_DIR)/$design_top.def
