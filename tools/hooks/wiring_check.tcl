# ---------------------------------------------------------------
# wiring_check.tcl : open and partly routed nets by metal
# ---------------------------------------------------------------

# Every fault is listed in the session's log and in wiring_faults, as
# {kind net layer x y} in um. The count goes to the report.
set wiring_listing $::env(STAGE_DIR)/check_wiring.txt
set open_nets [tee -file $wiring_listing {check_wiring -verbose}]

set wiring_faults {}
set listing [open $wiring_listing]
foreach line [split [read $listing] \n] {
    if {[regexp {^(\w+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
        lappend wiring_faults [list $kind $net $layer $x $y]
    } elseif {$line ne "" && ![regexp {^\[(INFO|WARNING)} $line]} {
        error "wiring_check.tcl: unparsed line of check_wiring: $line"
    }
}
close $listing
if {[llength $wiring_faults] != $open_nets} {
    error "wiring_check.tcl: $open_nets faults counted, [llength $wiring_faults] listed"
}
