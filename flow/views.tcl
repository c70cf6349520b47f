# ---------------------------------------------------------------
# views.tcl : LEF abstract and port timing model for the chip
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set view_corner  $::env(VIEW_CORNER)

# ===============================================================
# Libraries of one corner
# ===============================================================

# Each model is written in a session that holds its own corner alone. With
# both corners loaded the fast model takes the slow clock-to-output delays.
switch $view_corner {
    slow    { set cell_corner slow_1p08V_125C ; set macro_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set macro_corner fast_1p32V_m55C }
    default { error "views.tcl: corner '$view_corner' is neither slow nor fast" }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib

# The platform's copy of a macro view wins over the kit's, as at sign-off.
foreach master [list $bank_master $descriptor_master $fifo_master] {
    set lef [lindex [glob -nocomplain $platform_dir/lef/$master.lef $sram_dir/lef/$master.lef] 0]
    set lib [lindex [glob -nocomplain $platform_dir/lib/${master}_$macro_corner.lib \
                         $sram_dir/lib/${master}_$macro_corner.lib] 0]
    if {$lef eq {} || $lib eq {}} {
        error "views.tcl: no LEF or $macro_corner Liberty of $master"
    }
    read_lef $lef
    read_liberty $lib
}

# ===============================================================
# Routed layout
# ===============================================================

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/$design_top.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(PLAIN_TIMING_TCL)]} {
    source $::env(PLAIN_TIMING_TCL)
}
source $platform_dir/setRC.tcl

# The final stage writes the parasitics of each corner at sign-off's scaling.
read_spef $layout_dir/${design_top}_$view_corner.spef

report_worst_slack -max -digits 3 >  $::env(STAGE_DIR)/slack.txt
report_worst_slack -min -digits 3 >> $::env(STAGE_DIR)/slack.txt

# ===============================================================
# Timing model
# ===============================================================

source [file join [file dirname [info script]] timing_model.tcl]

# ===============================================================
# LEF abstract
# ===============================================================

# Rectangles of the outline less a list of openings, in horizontal slices.
# A slice that repeats the one below it extends that rectangle.
proc outline_rects {outline openings} {
    set following [concat [lrange $outline 1 end] [lrange $outline 0 0]]
    set heights [lmap point $outline {lindex $point 1}]
    foreach opening $openings {
        lappend heights [lindex $opening 1] [lindex $opening 3]
    }
    set bottom [tcl::mathfunc::min {*}[lmap point $outline {lindex $point 1}]]
    set top    [tcl::mathfunc::max {*}[lmap point $outline {lindex $point 1}]]
    set heights [lsort -integer -unique [lmap height $heights {expr {min(max($height, $bottom), $top)}}]]

    set rects {}
    set open [dict create]
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach start $outline end $following {
            lassign $start x1 y1
            lassign $end x2 y2
            if {$x1 == $x2 && ($y1 - $middle) * ($y2 - $middle) < 0} {
                lappend crossings $x1
            }
        }
        set cuts {}
        foreach opening $openings {
            lassign $opening x1 y1 x2 y2
            if {$y1 <= $low && $y2 >= $high} {
                lappend cuts [list $x1 $x2]
            }
        }
        set cuts [lsort -integer -index 0 $cuts]

        set pieces {}
        foreach {left right} [lsort -integer $crossings] {
            set cursor $left
            foreach cut $cuts {
                lassign $cut x1 x2
                if {$x2 <= $cursor || $x1 >= $right} {
                    continue
                }
                if {$x1 > $cursor} {
                    lappend pieces "$cursor $x1"
                }
                set cursor [expr {max($cursor, $x2)}]
            }
            if {$cursor < $right} {
                lappend pieces "$cursor $right"
            }
        }

        set next [dict create]
        foreach piece $pieces {
            dict set next $piece [expr {[dict exists $open $piece] ? [dict get $open $piece] : $low}]
        }
        dict for {piece start} $open {
            if {![dict exists $next $piece]} {
                lappend rects [list [lindex $piece 0] $start [lindex $piece 1] $low]
            }
        }
        set open $next
    }
    dict for {piece start} $open {
        lappend rects [list [lindex $piece 0] $start [lindex $piece 1] [lindex $heights end]]
    }
    return $rects
}

# The abstract is the same at both corners, so only one session writes it.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    set abstract $::env(ABSTRACT_LEF)
    write_abstract_lef -bloat_occupied_layers $abstract

    # The writer obstructs every layer over the bounding box, the notch and
    # TopMetal2 included. Its obstructions are replaced by rectangles of the L
    # on the layers that the block uses, so that the chip keeps the notch and
    # runs its TopMetal2 straps across the block.
    set block   [ord::get_db_block]
    set units   [$block getDefUnits]
    set outline [[$block getDieAreaPolygon] getPoints]
    set following [concat [lrange $outline 1 end] [lrange $outline 0 0]]
    set span    [expr {max([[$block getDieArea] dx], [[$block getDieArea] dy])}]

    # Pin openings
    # An obstruction that covers a pin, or leaves less than the layer's
    # spacing beside it, shorts the chip's wire into the pin. Each signal
    # pin is therefore cleared on its own layer by the spacing that the layer
    # keeps to a shape as wide as the block, and the clearing runs out to the
    # edge that the pin faces, where the chip's wire comes in.
    set openings [dict create]
    set cleared 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing $span $span]
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                set cx [expr {($x1 + $x2) / 2.0}]
                set cy [expr {($y1 + $y2) / 2.0}]

                # Nearest edge of the outline from the pin, in each direction
                set reach [dict create]
                foreach start $outline end $following {
                    lassign $start ax ay
                    lassign $end bx by
                    if {$ax == $bx && ($ay - $cy) * ($by - $cy) <= 0} {
                        if {$ax >= $x2} { dict lappend reach east [list [expr {$ax - $x2}] $ax] }
                        if {$ax <= $x1} { dict lappend reach west [list [expr {$x1 - $ax}] $ax] }
                    }
                    if {$ay == $by && ($ax - $cx) * ($bx - $cx) <= 0} {
                        if {$ay >= $y2} { dict lappend reach north [list [expr {$ay - $y2}] $ay] }
                        if {$ay <= $y1} { dict lappend reach south [list [expr {$y1 - $ay}] $ay] }
                    }
                }
                set nearest {}
                dict for {side edges} $reach {
                    lassign [lindex [lsort -real -index 0 $edges] 0] distance edge
                    lappend nearest [list $distance $side $edge]
                }
                lassign [lindex [lsort -real -index 0 $nearest] 0] distance side edge

                set x1 [expr {$x1 - $space}]
                set y1 [expr {$y1 - $space}]
                set x2 [expr {$x2 + $space}]
                set y2 [expr {$y2 + $space}]
                switch $side {
                    east  { set x2 [expr {max($x2, $edge)}] }
                    west  { set x1 [expr {min($x1, $edge)}] }
                    north { set y2 [expr {max($y2, $edge)}] }
                    south { set y1 [expr {min($y1, $edge)}] }
                }
                dict lappend openings [$layer getName] [list $x1 $y1 $x2 $y2]
                incr cleared
            }
        }
    }

    # OVERLAP gives the outline of the L to the chip's placer.
    set obstruction [list "  OBS"]
    set count 0
    foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set cuts [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
        lappend obstruction "    LAYER $layer ;"
        foreach rect [outline_rects $outline $cuts] {
            lappend obstruction [format "      RECT %.3f %.3f %.3f %.3f ;" \
                {*}[lmap value $rect {expr {double($value) / $units}}]]
            incr count
        }
    }
    lappend obstruction "  END"

    set file [open $abstract]
    set text [read $file]
    close $file
    set first [string first "\n  OBS\n" $text]
    set last  [string first "\n  END\n" $text $first]
    if {$first < 0 || $last < 0} {
        error "views.tcl: no obstruction section in $abstract"
    }
    set text [string replace $text [expr {$first + 1}] [expr {$last + 5}] [join $obstruction "\n"]]
    set file [open $abstract w]
    puts -nonewline $file $text
    close $file
    puts "views.tcl: $abstract obstructs the outline on Metal1 to TopMetal1 in $count rectangles, with $cleared pins cleared"
}
