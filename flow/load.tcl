# ---------------------------------------------------------------
# load.tcl : technology, cell and SRAM views
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set corner       slow_1p08V_125C

# The platform's copy of a macro view wins over the kit's, as at sign-off.
proc macro_view {master kind corner} {
    global platform_dir sram_dir
    if {$kind eq "lef"} {
        set name $master.lef
    } else {
        set name ${master}_$corner.lib
    }
    foreach folder [list $platform_dir/$kind $sram_dir/$kind] {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "no $kind view of $master at $corner"
}

# Placed boxes of one master's instances in um, west to east, and south to
# north within a column.
proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [$inst isPlaced]} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    return [lsort -real -index 0 [lsort -real -index 1 $boxes]]
}

# Columns of one master's instances, west to east, each the box around the
# instances that share a west edge.
proc macro_columns {master} {
    set columns [dict create]
    foreach box [macro_boxes $master] {
        dict lappend columns [lindex $box 0] $box
    }
    set result {}
    dict for {x0 boxes} $columns {
        lappend result [list $x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
    }
    return $result
}

# Sign-off takes the SRAMs' slow view at 1.08 V, 125 C.
set sram_corner $corner

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master [list $bank_master $descriptor_master $fifo_master] {
    read_lef [macro_view $master lef $sram_corner]
}

# Placement times the slow corner alone. The tree stage and later ones set
# TIMING_CORNERS to "slow fast": hold is repaired at the fast corner.
set timing_corners slow
if {[info exists ::env(TIMING_CORNERS)]} {
    set timing_corners $::env(TIMING_CORNERS)
}

if {$timing_corners eq "slow"} {
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach master [list $bank_master $descriptor_master $fifo_master] {
        read_liberty [macro_view $master lib $sram_corner]
    }
} else {
    define_corners slow fast
    foreach {scene cell_corner macro_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        read_liberty -corner $scene $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master [list $bank_master $descriptor_master $fifo_master] {
            read_liberty -corner $scene [macro_view $master lib $macro_corner]
        }
    }
}
