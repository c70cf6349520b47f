# ---------------------------------------------------------------
# eco.tcl : hold repair in scan shift on the routed layout
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
set ::clock_tree_built 1

# The stages time the flow's constraints, which are those of high_rate. Paths
# that are crossings in operation, such as a Gray pointer into its
# synchronizer, have no hold check there, but in scan_shift both ends run on
# clk_scan and the check is real. This stage repairs hold in that mode.
read_sdc $::env(ECO_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ===============================================================
# Timing before the change
# ===============================================================

extract_corners $::env(STAGE_DIR)/before
report_worst_slack -min -digits 3 > $report_dir/hold_before.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 >> $report_dir/hold_before.txt

# ===============================================================
# Hold repair
# ===============================================================

# Each register input that misses the margin in this mode gets a delay cell
# in front of it, and the nets that changed are routed again. Ports are left
# alone, since their budgets count from the mean clock arrival and sign-off
# passes them.
proc hold_ends {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set name [get_full_name [get_property $path endpoint]]
        if {![llength [get_ports -quiet $name]]} {
            lappend ends $name
        }
    }
    return $ends
}

set hold_margin 0.040
set delay_cell  sg13g2_dlygate4sd1_1
set added 0
for {set round 1} {$round <= 3} {incr round} {
    set ends [hold_ends $hold_margin]
    puts "eco: round $round, [llength $ends] register inputs under $hold_margin ns of hold slack"
    if {![llength $ends]} {
        break
    }

    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    foreach name $ends {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -buffer_name eco_hold -net_name eco_hold
        incr added
    }
    detailed_placement
    check_placement -verbose

    # Nets of new or moved cells lose their wires and are routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    global_connect
    extract_corners $::env(STAGE_DIR)/round_$round
}
drt::check_drc -output_file $report_dir/route_drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

set summary [open $report_dir/eco_summary.txt w]
puts $summary "delay cells added: $added"
puts $summary "register inputs still under $hold_margin ns: [llength [hold_ends $hold_margin]]"
close $summary

# ===============================================================
# Timing after the change
# ===============================================================

report_worst_slack -min -digits 3 > $report_dir/hold_after.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 >> $report_dir/hold_after.txt

write_db $::env(STAGE_DIR)/$design_top.odb
write_def $::env(STAGE_DIR)/$design_top.def
