# ---------------------------------------------------------------
# route_reports.tcl : open nets and supply pins of a layout
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/load.tcl

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# ===============================================================
# Signal nets
# ===============================================================

# A net with two pins or more and no wire at all is unrouted.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# The layout tool's own wiring check finds partly routed nets, by metal alone.
set open_nets unchecked
set wiring_faults {}
if {[info exists ::env(WIRING_TOOL_TCL)]} {
    source $::env(WIRING_TOOL_TCL)
}

# ===============================================================
# Supply pins and nets
# ===============================================================

set supply_pins 0
set stray_pins {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend stray_pins "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}

set grids {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set faults $::env(STAGE_DIR)/grid_$name.rpt
    file delete $faults
    if {[catch {check_power_grid -net $name -error_file $faults} joined] || $joined != 1 || [file exists $faults]} {
        lappend grids $name disconnected
    } else {
        lappend grids $name connected
    }
}

# ===============================================================
# Report
# ===============================================================

set report [open $::env(STAGE_DIR)/connectivity.txt w]
puts $report "layout                [file normalize $::env(LAYOUT_DB)]"
puts $report "signal_nets           $signal_nets"
puts $report "unrouted_nets         [llength $unrouted]"
puts $report "open_nets             $open_nets"
puts $report "supply_pins           $supply_pins"
puts $report "stray_supply_pins     [llength $stray_pins]"
foreach {name state} $grids {
    puts $report "grid                  $name $state"
}
foreach name [lrange $unrouted 0 49] {
    puts $report "unrouted              $name"
}
foreach pin [lrange $stray_pins 0 49] {
    puts $report "stray                 $pin"
}
foreach fault $wiring_faults {
    puts $report "fault                 [join $fault]"
}
close $report
