# ---------------------------------------------------------------
# report.tcl : timing, area and electrical reports of a stage
# ---------------------------------------------------------------

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir
file delete $report_dir/setup.rpt

# Worst slack, total negative slack and failing endpoints of one path group.
proc group_slack {group delay} {
    set worst {}
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1000000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq {}} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

proc write_slack_table {path} {
    set table [open $path w]
    puts $table [format "%-12s %10s %12s %9s %10s %12s %9s" group setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach clock [all_clocks] {
        set name [get_property $clock full_name]
        lassign [group_slack $name max] setup_worst setup_total setup_failing
        lassign [group_slack $name min] hold_worst hold_total hold_failing
        if {$setup_worst eq {} && $hold_worst eq {}} {
            puts $table [format "%-12s %10s" $name "no paths"]
            continue
        }
        puts $table [format "%-12s %10.3f %12.3f %9d %10.3f %12.3f %9d" $name \
            $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }

    # Recovery and removal checks form a path group of their own.
    lassign [group_slack asynchronous max] setup_worst setup_total setup_failing
    lassign [group_slack asynchronous min] hold_worst hold_total hold_failing
    if {$setup_worst eq {} && $hold_worst eq {}} {
        puts $table [format "%-12s %10s" asynchronous "no paths"]
    } else {
        puts $table [format "%-12s %10.3f %12.3f %9d %10.3f %12.3f %9d" asynchronous \
            $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    }
    close $table
}

write_slack_table $report_dir/clock_slack.txt

# ===============================================================
# Worst paths by unit
# ===============================================================

# The unit of a pin is its first level, or its first two under a generate loop.
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    set levels [split [lindex [split $name /] 0] .]
    if {[llength $levels] < 2} {
        return top
    }
    if {[string match g_* [lindex $levels 0]]} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

# Worst slack and endpoint count for each pair of launching and capturing units.
set worst [dict create]
set count [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set clock [get_property $end endpoint_clock]
    set clock_name [expr {$clock eq {} ? "none" : [get_property $clock full_name]}]
    set pair [list $clock_name [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]]
    if {![dict exists $worst $pair] || $slack < [dict get $worst $pair]} {
        dict set worst $pair $slack
    }
    dict incr count $pair
}
set listing [open $report_dir/worst_by_unit.txt w]
puts $listing [format "%9s  %9s  %-10s  %-26s  %-26s" worst endpoints clock from_unit to_unit]
foreach {pair slack} [lsort -real -stride 2 -index 1 $worst] {
    puts $listing [format "%9.3f  %9d  %-10s  %-26s  %-26s" $slack [dict get $count $pair] {*}$pair]
}
close $listing

set worst_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $worst_ends 0 19] {
    report_checks -path_delay max -to [get_property $end endpoint] -fields {slew cap fanout} -digits 3 \
        >> $report_dir/setup.rpt
}
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -digits 3 > $report_dir/hold.rpt
report_worst_slack -max -digits 3 > $report_dir/summary.txt
report_worst_slack -min -digits 3 >> $report_dir/summary.txt
report_tns -digits 3 >> $report_dir/summary.txt
report_design_area >> $report_dir/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
