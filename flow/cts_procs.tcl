# ---------------------------------------------------------------
# cts_procs.tcl : cell, net and arrival helpers of the clock stage
# ---------------------------------------------------------------

# ===============================================================
# Cells and nets
# ===============================================================

# Site and row grid of the core, so that new cells start near a legal place.
proc snap_to_rows {x y} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set site_x  [ord::dbu_to_microns [$site getWidth]]
    set row_y   [ord::dbu_to_microns [$site getHeight]]
    set start_x [ord::dbu_to_microns $origin_x]
    set start_y [ord::dbu_to_microns $origin_y]
    set x [expr {$start_x + round(($x - $start_x) / $site_x) * $site_x}]
    set y [expr {$start_y + round(($y - $start_y) / $row_y) * $row_y}]
    return [list $x $y]
}

# Trunk nodes and tap boxes keep to whole microns (halves round down), and
# the nodes that stand in the middle of a gap or a band to whole 10 um, so
# that a macro edge that moves by a few sites leaves them in place.
proc whole_micron {length} {
    return [expr {int(ceil($length - 0.5))}]
}

proc whole_ten {length} {
    return [expr {10 * int(ceil($length / 10.0 - 0.5))}]
}

proc place_cell {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    lassign [snap_to_rows $x $y] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "$name drives no net"
}

# Adds a buffer at (x, y) that takes its input from net and drives a new net.
proc add_buffer {master name net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    place_cell $name $x $y
    return $out
}

# Buffers along a path of points, evenly spaced, with no stage longer than
# step. None is put at the first or last point. Where the path needs none but
# least asks for one, it goes 20 um after the start, so that the start's net
# stays short.
proc add_path {master prefix net points step {least 0}} {
    set lengths {}
    set total 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq {}} {
            break
        }
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend lengths $length
        set total [expr {$total + $length}]
    }
    set cells [expr {int(ceil($total / $step)) - 1}]
    set near_start [expr {$cells < $least}]
    set cells [expr {max($cells, $least)}]
    for {set cell 1} {$cell <= $cells} {incr cell} {
        set along [expr {$near_start ? min(20.0, $total / 2) : $total * $cell / ($cells + 1)}]
        set index 0
        foreach length $lengths {
            if {$along <= $length} {
                break
            }
            set along [expr {$along - $length}]
            incr index
        }
        lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 3}]] x0 y0 x1 y1
        set share [expr {[lindex $lengths $index] > 0 ? $along / [lindex $lengths $index] : 0}]
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        set y [expr {$y0 + $share * ($y1 - $y0)}]
        set net [add_buffer $master ${prefix}_$cell $net $x $y]
    }
    return $net
}

# The bank output registers are dont_touch once placed at their pins, so
# their clock pins are moved with the mark lifted for the move alone.
proc move_pins {iterms net} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
}

# Input pins on a net, with their places in microns.
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    return $loads
}

proc centroid {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $loads]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ===============================================================
# Arrivals
# ===============================================================

# Late arrival of the edge that the pin acts on, from each clock's source, in
# ns. An inverted clock is counted from its falling edge.
proc pin_arrivals {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set arrivals {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) (\^|v)\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} {
            if {$edge eq "v"} {
                set late [expr {$late - [get_property [get_clocks $clock] period] / 2.0}]
            }
            dict set arrivals $clock $late
        }
    }
    return $arrivals
}

proc pin_latency {pin clock {scene slow}} {
    set arrivals [pin_arrivals $pin $scene]
    if {![dict exists $arrivals $clock]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [dict get $arrivals $clock]
}

proc mean_latency {pins clock {scene slow}} {
    if {![llength $pins]} {
        error "no pins to measure on $clock"
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_latency $pin $clock $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of registers and macros behind a net, through the tree built on it.
proc tree_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                    lappend sinks $pin
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $sinks
}

# ===============================================================
# Matched delays
# ===============================================================

# Puts cells in series in front of a buffer's input, the last nearest to it.
proc add_pads {buffer masters} {
    set input [[[ord::get_db_block] findInst $buffer] findITerm A]
    lassign [[$input getInst] getLocation] x y
    set x [expr {[ord::dbu_to_microns $x] - 6.0}]
    set y [ord::dbu_to_microns $y]
    foreach master $masters {
        set index 0
        while {[[ord::get_db_block] findInst ${buffer}_pad$index] ne "NULL"} {
            incr index
        }
        set pad [add_buffer $master ${buffer}_pad$index [$input getNet] $x $y]
        move_pins [list $input] $pad
    }
}

# Masters of the cells that add_pads put in front of a buffer, in order.
proc pads_of {buffer} {
    set masters {}
    for {set index 0} {[set inst [[ord::get_db_block] findInst ${buffer}_pad$index]] ne "NULL"} {incr index} {
        lappend masters [[$inst getMaster] getName]
    }
    return $masters
}

proc remove_pad {buffer} {
    set block [ord::get_db_block]
    set index [expr {[llength [pads_of $buffer]] - 1}]
    set pad [$block findInst ${buffer}_pad$index]
    set input [[$block findInst $buffer] findITerm A]
    set out [$input getNet]
    set in [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    move_pins [list $input] $in
    odb::dbNet_destroy $out
}

# Pads a buffer, the largest cell first, until the mean latency of the pins
# behind it is within tolerance of the target. A cell that overshoots is
# taken out again and the next smaller one tried. Returns the shortfall left.
proc pad_to_target {buffer pins clock target {tolerance 0.030}} {
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
    set short [expr {$target - [mean_latency $pins $clock]}]
    for {set count 0} {$count < 24 && $short > $tolerance} {incr count} {
        set fitted 0
        foreach master $cells {
            add_pads $buffer [list $master]
            estimate_parasitics -placement
            set left [expr {$target - [mean_latency $pins $clock]}]
            if {$left >= -$tolerance} {
                set short $left
                set fitted 1
                break
            }
            remove_pad $buffer
        }
        if {!$fitted} {
            break
        }
    }
    estimate_parasitics -placement
    return $short
}
