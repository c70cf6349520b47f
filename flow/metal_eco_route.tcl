# ---------------------------------------------------------------
# metal_eco_route.tcl : routing of the ECO's new connections
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

# The scratch DEF holds the patched layout with each new connection as a
# net of its own and no wires. It is read from the DEF, since the router
# stops on a held layout read from the database.
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
# One line a net: name, the old pin or driver that the new wire joins, the
# distance in um, and the layers (upper or all).
set routed_nets {}
set long_nets {}
set listing [open $::env(ROUTED_NETS)]
foreach line [split [string trim [read $listing]] \n] {
    lassign $line name instance pin distance layers
    lappend routed_nets $name
    if {$layers eq "upper" || ($layers eq "" && $distance > 50)} {
        lappend long_nets $name
    }
}
close $listing

# ===============================================================
# Held wires
# ===============================================================

# The router moves the wires of other nets where it finds room, and fixed
# wires stall it. Every other net is therefore made special, with its wires
# as special shapes, which the router leaves alone.
set held_nets 0
set held_shapes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]

# The list is read as Tcl, which takes the escapes out of bus names such as
# g_stream\[0\], while the database keeps them, so they are compared without.
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_nets [string map {\\ {}} [$net getName]]] >= 0} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    incr held_nets
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
}
puts "metal_eco: $held_nets nets held with $held_shapes shapes, new connections on [llength $routed_nets]: $routed_nets"

# ===============================================================
# Routing
# ===============================================================

# A long new wire runs on Metal4 and Metal5, so that its pieces on the
# lower layers stay short. They are joined to a gate alone while those
# layers are made, and the base has no diode to spare for them.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
if {[llength $long_nets]} {
    set_net_routing -layers Metal4-Metal5 [get_nets $long_nets]
}
global_route -allow_congestion
detailed_route -output_drc $::env(STAGE_DIR)/reports/scratch_route_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1

# The held shapes are dropped again before the DEF is written, since some
# are odd in width and the writer refuses them. The splice takes the new
# connections alone.
foreach net [$block getNets] {
    if {[lsearch -exact $routed_nets [string map {\\ {}} [$net getName]]] < 0 && ![$net isSpecial]} {
        error "metal_eco: [$net getName] was not held"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(STAGE_DIR)/scratch_routed.def
