# ---------------------------------------------------------------
# steering.tcl : units held to their floorplan regions
# ---------------------------------------------------------------

# ===============================================================
# Regions
# ===============================================================

# The regions follow the bank columns as placed.
set block [ord::get_db_block]
set unit_regions [floorplan_regions {*}[macro_columns $bank_master]]
set regions {}
foreach entry $unit_regions {
    lassign $entry region_name boxes patterns
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    dict set regions $region_name $region
}

# ===============================================================
# Bank pin channels
# ===============================================================

# Each pair of facing banks gets a region over its shared pin channel, and
# both banks' interface logic is held to it. A bank register placed anywhere
# else in the array reaches its pins only round the column, since the banks
# block Metal1 to Metal4.
set bank_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend bank_insts $inst
    }
}

# The channel of a bank runs from the pin edge of the lower bank (MX) of its
# pair to the pin edge of the upper one (R0) in the same column.
proc bank_channel {bank bank_insts} {
    set box [$bank getBBox]
    foreach other $bank_insts {
        set other_box [$other getBBox]
        if {[$other_box xMin] != [$box xMin]} {
            continue
        }
        if {[$bank getOrient] eq "MX" && [$other getOrient] eq "R0" && [$other_box yMin] > [$box yMax]} {
            lappend above [$other_box yMin]
        }
        if {[$bank getOrient] eq "R0" && [$other getOrient] eq "MX" && [$other_box yMax] < [$box yMin]} {
            lappend below [$other_box yMax]
        }
    }
    if {[info exists above]} {
        return [list [$box xMin] [$box yMax] [$box xMax] [tcl::mathfunc::min {*}$above]]
    }
    if {[info exists below]} {
        return [list [$box xMin] [tcl::mathfunc::max {*}$below] [$box xMax] [$box yMin]]
    }
    error "bank [$bank getName] has no partner facing it"
}

set channels [dict create]
set channel_of_unit [dict create]
foreach bank $bank_insts {
    set unit [join [lrange [split [string map {\\ {}} [$bank getName]] .] 0 1] .]
    set channel_box [bank_channel $bank $bank_insts]
    if {![dict exists $channels $channel_box]} {
        set region_name bank_channel_[dict size $channels]
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$channel_box
        dict set channels $channel_box $region
        dict set regions $region_name $region
    }
    dict set channel_of_unit $unit [dict get $channels $channel_box]
}

# ===============================================================
# Unit cells by name
# ===============================================================

set free_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    # The database keeps the brackets of flattened names escaped.
    set name [string map {\\ {}} [$inst getName]]
    set unit [join [lrange [split $name .] 0 1] .]
    if {[dict exists $channel_of_unit $unit]} {
        [dict get $channel_of_unit $unit] addInst $inst
        continue
    }
    set home {}
    foreach entry $unit_regions {
        foreach pattern [lindex $entry 2] {
            if {[regexp $pattern $name]} {
                set home [lindex $entry 0]
                break
            }
        }
        if {$home ne {}} {
            break
        }
    }
    if {$home eq {}} {
        lappend free_cells $inst
    } else {
        [dict get $regions $home] addInst $inst
    }
}

# ===============================================================
# Top-level glue by its neighbours
# ===============================================================

# The region that holds most cells on the instance's signal nets, or none.
# Nets of over 40 pins (resets, enables) are passed over, as they span regions.
proc neighbour_region {inst} {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set region [[$other getInst] getRegion]
            if {$region ne "NULL"} {
                dict incr votes [$region getName]
            }
        }
    }
    set best {}
    set most 0
    dict for {region_name count} $votes {
        if {$count > $most} {
            set best $region_name
            set most $count
        }
    }
    return $best
}

# Glue that reaches only other glue is placed on a later pass, and what is left
# joins the upper west, which holds most of the control logic.
foreach pass {1 2 3} {
    set still_free {}
    foreach inst $free_cells {
        set home [neighbour_region $inst]
        if {$home eq {}} {
            lappend still_free $inst
        } else {
            [dict get $regions $home] addInst $inst
        }
    }
    set free_cells $still_free
}
foreach inst $free_cells {
    [dict get $regions upper_west] addInst $inst
}

dict for {region_name region} $regions {
    set members [llength [$region getRegionInsts]]
    if {$members == 0} {
        error "region $region_name holds no instance"
    }
    puts "steering: $members instances in $region_name"
}
