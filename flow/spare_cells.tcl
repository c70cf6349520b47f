# ---------------------------------------------------------------
# spare_cells.tcl : spare cell clusters over the standard-cell rows
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ===============================================================
# Row positions
# ===============================================================

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

# Nearest row position to a point, as x, y and orientation, in dbu
proc nearest_row_spot {x y margin} {
    global row_boxes
    set best {}
    set best_distance {}
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1 orient
        if {$x1 - $x0 < 2 * $margin} {
            continue
        }
        set cx [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set distance [expr {abs($cx - $x) + abs($y0 - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best [list $cx $y0 $orient]
        }
    }
    return $best
}

# ===============================================================
# Cluster sites
# ===============================================================

# The sites are planned from the rows by scripts/spare_sites.py: a staggered
# grid of spare_pitch at several phases, filled where the macros and the L's
# edges leave row positions out of reach.
set rows_file $::env(STAGE_DIR)/spare_rows.txt
set sites_file $::env(STAGE_DIR)/spare_sites.txt
set file [open $rows_file w]
foreach row $row_boxes {
    lassign $row x0 y0 x1
    puts $file "[ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1]"
}
close $file
set script [file join [file dirname [info script]] .. scripts spare_sites.py]
# No cluster stands in the lane select or in the last spare_lane_clearance
# of the east bank pair's pin channel before it, where the read data of all
# banks turn north and global routing has the least room.
lassign $lane_select_span lane_y0 lane_y1
set keep_out [list [expr {[ord::dbu_to_microns $lane_west] - $spare_lane_clearance}] $lane_y0 \
                   [expr {[ord::dbu_to_microns $lane_west] + $lane_select_width}] $lane_y1]
puts [exec python3 $script $rows_file --reach $spare_reach --pitch $spare_pitch --phases $spare_phases \
          --margin $spare_row_margin --keep-out {*}$keep_out --out $sites_file]
set sites {}
set margin [ord::microns_to_dbu $spare_row_margin]
set file [open $sites_file]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line x y
    lappend sites [nearest_row_spot [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $margin]
}
close $file
if {[llength $sites] == 0} {
    error "spares: no cluster site planned"
}

# ===============================================================
# Clusters
# ===============================================================

# Cells of one cluster as function, master, count, inputs tied high and
# inputs left untied; every other input is tied low. The flop's reset is
# held inactive, and its clock pin joins the clock net of the nearest
# register, so that the tree builder gives it a leaf. The flop is kept from
# repair only once the trees are built, since the builder must move its
# clock pin.
proc spare_input_pins {master_name skipped} {
    set low {}
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && $name ni $skipped} {
            lappend low $name
        }
    }
    return $low
}

# Clock nets of the design's registers, for the spare flops
set register_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        lassign [$inst getLocation] rx ry
        lappend register_clocks [list $rx $ry [$clock_pin getNet]]
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_cells {}
set spare_area 0.0
set cluster 0
foreach site $sites {
    lassign $site x y orient
    set tag [format %02d $cluster]
    set low_pins {}
    set high_pins {}
    set members {}
    foreach entry $spare_mix {
        lassign $entry function master_name count high tree
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${tag}_${function}_$index]
            lappend members $inst
            foreach pin [spare_input_pins $master_name [concat $high $tree]] {
                lappend low_pins [$inst findITerm $pin]
            }
            foreach pin $high {
                lappend high_pins [$inst findITerm $pin]
            }
        }
    }

    # Ties, at most spare_tie_loads inputs each
    foreach {kind pins master_name pin_name} [list lo $low_pins sg13g2_tielo L_LO hi $high_pins sg13g2_tiehi L_HI] {
        set index 0
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] spare_${tag}_tie${kind}_$index]
            set net [odb::dbNet_create $block spare_${tag}_${kind}_$index]
            [$tie findITerm $pin_name] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend members $tie
            incr index
        }
    }

    # The cells go in three rows round the site, and legalization spreads them.
    set offset 0
    set line 0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        set row_y [expr {$y + (($line % 3) - 1) * $row_height}]
        set spot [nearest_row_spot [expr {$x + $offset}] $row_y 0]
        lassign $spot cx cy corient
        $inst setOrient $corient
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        if {[string match spare_*_dff_* [$inst getName]]} {
            set nearest {}
            foreach entry $register_clocks {
                set distance [expr {abs([lindex $entry 0] - $cx) + abs([lindex $entry 1] - $cy)}]
                if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance [lindex $entry 2]]
                }
            }
            [$inst findITerm CLK] connect [lindex $nearest 1]
        } else {
            $inst setDoNotTouch 1
        }
        incr line
        if {$line % 3 == 0} {
            incr offset $width
        }
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
                                            * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        lappend spare_cells $inst
    }
    incr cluster
}
puts "spares: [llength $spare_cells] cells in $cluster clusters, [format %.1f $spare_area] um2"
