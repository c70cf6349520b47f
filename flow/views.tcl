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

set model_name ${design_top}_$::env(VIEW_MODE)_$cell_corner
write_timing_model -library_name $model_name -cell_name $design_top $::env(VIEW_DIR)/$model_name.lib

# ===============================================================
# LEF abstract
# ===============================================================

# The abstract is the same at both corners, so only one session writes it.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    set abstract $::env(ABSTRACT_LEF)
    write_abstract_lef -bloat_occupied_layers $abstract

    # The writer obstructs every layer over the bounding box, the notch and
    # TopMetal2 included. Its obstructions are replaced by rectangles of the L
    # on the layers that the block uses, so that the chip keeps the notch and
    # runs its TopMetal2 straps across the block.
    set block    [ord::get_db_block]
    set units    [$block getDefUnits]
    set outline  [[$block getDieAreaPolygon] getPoints]
    set following [concat [lrange $outline 1 end] [lrange $outline 0 0]]
    set heights  [lsort -integer -unique [lmap point $outline {lindex $point 1}]]

    # Horizontal slices of the outline
    set rects {}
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
        foreach {left right} [lsort -integer $crossings] {
            lappend rects [format "RECT %.3f %.3f %.3f %.3f ;" \
                [expr {double($left) / $units}] [expr {double($low) / $units}] \
                [expr {double($right) / $units}] [expr {double($high) / $units}]]
        }
    }

    # OVERLAP gives the outline of the L to the chip's placer.
    set obstruction [list "  OBS"]
    foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        lappend obstruction "    LAYER $layer ;"
        foreach rect $rects {
            lappend obstruction "      $rect"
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
    puts "views.tcl: $abstract obstructs [llength $rects] rectangles of the outline on Metal1 to TopMetal1"
}
