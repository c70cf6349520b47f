# ---------------------------------------------------------------
# pin_access.tcl : chip-level route to every pin of the abstract
# ---------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set stage_dir    $::env(STAGE_DIR)
set report_dir   $stage_dir/reports
file mkdir $report_dir

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT_LEF)

source $::env(PIN_ACCESS_FLOORPLAN)

# ===============================================================
# Route
# ===============================================================

# The trial has no timing, and its detailed route runs fewer iterations
# than the block's.
set_routing_layers -signal Metal2-Metal5
global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/congestion.rpt -verbose

# A router that stops (no access point to a pin, say) still leaves the
# listing below, with its message, so that the pins are named.
set router_error none
if {[catch {detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 16 -verbose 1} message]} {
    set router_error [string map {"\n" " "} $message]
}

# ===============================================================
# Pins reached
# ===============================================================

set open_nets unchecked
if {[info exists ::env(WIRING_TOOL_TCL)]} {
    source $::env(WIRING_TOOL_TCL)
}

# Wire and via shapes of a net, as {layer x1 y1 x2 y2}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "pin_access.tcl: net [$net getName] holds a via of no technology via"
            }
            set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach part [$via getBoxes] {
                lappend shapes [list [[$part getTechLayer] getName] \
                    [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                    [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
            }
        }
    }
    return $shapes
}

# Obstructions of the abstract by layer, in block coordinates
set block  [ord::get_db_block]
set macro  [$block findInst u_block]
set master [$macro getMaster]
set span   [expr {max([$master getWidth], [$master getHeight])}]
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nearest obstruction to a pin shape on its own layer, 0 where they overlap
proc clearance {layer x1 y1 x2 y2} {
    global obstructions span
    set nearest $span
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            lassign $box a1 b1 a2 b2
            set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
            set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
    }
    return $nearest
}

# A pin is reached when wire of its net overlaps its shape on its layer,
# or meets it along an edge. Its clearance is held to the spacing that the
# layer keeps to a shape as wide as the block, because the router here lets
# an obstruction lie over the pin itself and a stricter router would not.
set lines {}
foreach term [$macro getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set net [$term getNet]
    if {$net eq "NULL"} {
        lappend lines "pin $name none"
        continue
    }
    set pin_boxes {}
    foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        lappend pin_boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set shapes [wire_shapes $net]
    set reached 0
    foreach pin_box $pin_boxes {
        lassign $pin_box layer x1 y1 x2 y2
        foreach shape $shapes {
            lassign $shape wire_layer a1 b1 a2 b2
            set width  [expr {min($x2, $a2) - max($x1, $a1)}]
            set height [expr {min($y2, $b2) - max($y1, $b1)}]
            if {$wire_layer eq $layer && $width >= 0 && $height >= 0 && $width + $height > 0} {
                incr reached
            }
        }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer [lindex $pin_boxes 0 0]]
    set spacing [$tech_layer getSpacing $span $span]
    set nearest $span
    foreach geometry [$mterm getMPins] {
        foreach box [$geometry getGeometry] {
            set nearest [expr {min($nearest, [clearance [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]])}]
        }
    }
    lassign [lindex $pin_boxes 0] layer x1 y1 x2 y2
    lappend lines [format "pin %s %s %s %.3f %.3f net %s shapes %d reached %d clearance %.3f spacing %.3f" \
        $name [$mterm getIoType] $layer [expr {($x1 + $x2) / 2.0 / $units}] [expr {($y1 + $y2) / 2.0 / $units}] \
        [$net getName] [llength $shapes] $reached [expr {$nearest / $units}] [expr {double($spacing) / $units}]]
}

set report [open $report_dir/pins.txt w]
puts $report "abstract     [file normalize $::env(ABSTRACT_LEF)]"
puts $report "open_nets    $open_nets"
puts $report "router_error $router_error"
puts $report [join $lines "\n"]
close $report

write_def $stage_dir/pin_access.def
puts "pin_access.tcl: [llength $lines] block pins listed in $report_dir/pins.txt, $open_nets open nets"
