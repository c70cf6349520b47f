# ---------------------------------------------------------------
# cts_gates.tcl : clock gate branches and their matched delays
# ---------------------------------------------------------------

set gate_master sg13g2_slgcp_1

# ===============================================================
# Gates and their sinks
# ===============================================================

proc is_clock_gate {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::gate_master}]
}

proc gate_output_net {gate} {
    return [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
}

# Register and macro clock pins behind a gate's own tree.
proc gate_sinks {gate} {
    return [tree_sinks [gate_output_net $gate]]
}

# ===============================================================
# Pads in front of a gate's clock pin
# ===============================================================

proc gate_pads {gate} {
    set masters {}
    for {set index 0} {[set inst [[ord::get_db_block] findInst ${gate}_pad$index]] ne "NULL"} {incr index} {
        lappend masters [[$inst getMaster] getName]
    }
    return $masters
}

proc add_gate_pad {gate master} {
    set block [ord::get_db_block]
    set input [[$block findInst $gate] findITerm CLK]
    lassign [[$input getInst] getLocation] x y
    set index [llength [gate_pads $gate]]
    set pad [add_buffer $master ${gate}_pad$index [$input getNet] \
                 [expr {[ord::dbu_to_microns $x] - 6.0}] [ord::dbu_to_microns $y]]
    move_pins [list $input] $pad
}

proc remove_gate_pad {gate} {
    set block [ord::get_db_block]
    set index [expr {[llength [gate_pads $gate]] - 1}]
    set pad [$block findInst ${gate}_pad$index]
    set input [[$block findInst $gate] findITerm CLK]
    set out [$input getNet]
    set in [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    move_pins [list $input] $in
    odb::dbNet_destroy $out
}

# Pads every gate of a list until the mean arrival at its registers is
# within tolerance of the target. All gates take a pad in the same
# round, so that one parasitics estimate serves them all; a pad that
# overshoots is taken out, and the gate tries the next smaller cell.
proc balance_gates {gates clock target {tolerance 0.030}} {
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
    set sinks [dict create]
    foreach gate $gates {
        dict set sinks $gate [gate_sinks $gate]
    }
    set means [dict create]
    foreach gate $gates {
        dict set means $gate [mean_latency [dict get $sinks $gate] $clock]
    }
    set choice [dict create]
    foreach gate $gates {
        dict set choice $gate 0
    }
    for {set round 0} {$round < 16} {incr round} {
        set padded {}
        foreach gate $gates {
            set short [expr {$target - [dict get $means $gate]}]
            set index [dict get $choice $gate]
            if {$short > $tolerance && $index < [llength $cells]} {
                add_gate_pad $gate [lindex $cells $index]
                lappend padded $gate
            }
        }
        if {![llength $padded]} {
            break
        }
        estimate_parasitics -placement
        set over {}
        foreach gate $padded {
            set mean [mean_latency [dict get $sinks $gate] $clock]
            if {$mean > $target + $tolerance} {
                lappend over $gate
                dict incr choice $gate
            } else {
                dict set means $gate $mean
            }
        }
        foreach gate $over {
            remove_gate_pad $gate
        }
        if {[llength $over]} {
            estimate_parasitics -placement
        }
    }
    return $means
}

# ===============================================================
# Gate places and branches
# ===============================================================

# Moves a gate to the middle of the clock pins that it drives, so that its
# weak output drives only a short wire into its tree. Returns the gate's
# clock pin as a load at the new place.
proc place_gate_at_sinks {iterm} {
    set gate [[$iterm getInst] getName]
    lassign [centroid [load_pins [gate_output_net $gate]]] x y
    place_cell $gate $x $y
    return [list $iterm $x $y]
}

# Splits loads into clusters of at most size, halving the longer side of
# their bounding box each time.
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_loads [lrange $sorted $half end] $size]]
}

# Splits loads until the bounding box of each part is at most span wide
# and tall together.
proc split_by_span {loads span} {
    if {[llength $loads] < 2} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$wide + $tall <= $span} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_by_span [lrange $sorted $half end] $span]]
}

# A gate whose registers placement spread wide gets a copy for each part of
# them, with the same enables and clock. Returns the copies' names.
proc split_gate {gate span} {
    set block [ord::get_db_block]
    set inst [$block findInst $gate]
    set parts [split_by_span [load_pins [gate_output_net $gate]] $span]
    set copies {}
    foreach part [lrange $parts 1 end] {
        set name ${gate}_copy[expr {[llength $copies] + 1}]
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        move_pins [lmap load $part {lindex $load 0}] $net
        place_cell $name {*}[centroid $part]
        lappend copies $name
    }
    return $copies
}
