# ---------------------------------------------------------------
# sdc_readback.tcl : one mode's constraints on the final netlist
# ---------------------------------------------------------------

# The session reads the netlist, the Liberty files, the constraints and
# the parasitics named in its environment, and nothing else.
set design_top $::env(DESIGN_TOP)
set sdc_file   $::env(SDC_FILE)
set spef_file  $::env(SPEF_FILE)
set sdc_form   $::env(SDC_FORM)
set report     $::env(STAGE_DIR)/readback.txt

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design_top

# ===============================================================
# Constraints
# ===============================================================

# The source constraints count their port budgets from the built trees,
# so they are read as at sign-off: parasitics first, then the tree flag.
switch $sdc_form {
    delivered {}
    source    {
        read_spef $spef_file
        set ::clock_tree_built 1
    }
    default   { error "sdc_readback.tcl: SDC_FORM '$sdc_form' is neither delivered nor source" }
}

puts "sdc_readback: reading $sdc_file"
read_sdc $sdc_file
puts "sdc_readback: read $sdc_file"

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $spef_file

# ===============================================================
# Report
# ===============================================================

set file [open $report w]
puts $file "sdc $sdc_file"
puts $file "form $sdc_form"

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set object [get_clocks $clock]
    puts $file [format "clock %s %.4f %s" $clock [get_property $object period] \
        [expr {[$object is_propagated] ? "propagated" : "ideal"}]]
}

# An input port that drives nothing ends no path, although the check
# lists it among the unconstrained endpoints.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $text "\n"] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
        set unconstrained $count
        continue
    }
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        set port [get_ports -quiet $name]
        set kind endpoint
        if {$port ne {} && [get_property $port direction] eq "input"} {
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
            if {$loads eq {}} {
                set kind unloaded_input
            }
        }
        puts $file "unconstrained $kind $name"
    }
}
puts $file "unconstrained_count $unconstrained"

puts $file [format "setup_slack_ns %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "hold_slack_ns %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "setup_tns_ns %.4f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
puts "sdc_readback: wrote $report"
