# ---------------------------------------------------------------
# lef_readback.tcl : abstract read into a fresh session and listed
# ---------------------------------------------------------------

set tech_lef     $::env(TECH_LEF)
set abstract_lef $::env(ABSTRACT_LEF)
set listing      $::env(STAGE_DIR)/abstract.txt

read_lef $tech_lef
read_lef $abstract_lef

set tech  [[ord::get_db] getTech]
set units [expr {double([$tech getDbUnitsPerMicron])}]

# ===============================================================
# Shapes
# ===============================================================

# One line a shape, in microns. A via stands for the boxes of its layers.
proc shape_lines {prefix box} {
    global units
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            error "lef_readback.tcl: $prefix holds a via of no technology via"
        }
        set x [$box xMin]
        set y [$box yMin]
        set boxes [$via getBoxes]
    } else {
        set x 0
        set y 0
        set boxes [list $box]
    }
    set lines {}
    foreach part $boxes {
        set layer [$part getTechLayer]
        if {$layer eq "NULL"} {
            error "lef_readback.tcl: $prefix holds a shape on no layer"
        }
        lappend lines [format "%s %s %.4f %.4f %.4f %.4f" $prefix [$layer getName] \
            [expr {([$part xMin] + $x) / $units}] [expr {([$part yMin] + $y) / $units}] \
            [expr {([$part xMax] + $x) / $units}] [expr {([$part yMax] + $y) / $units}]]
    }
    return $lines
}

# ===============================================================
# Listing
# ===============================================================

set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend blocks $master
        }
    }
}
if {[llength $blocks] != 1} {
    error "lef_readback.tcl: $abstract_lef holds [llength $blocks] block macros, not one"
}
set master [lindex $blocks 0]

set lines {}
lappend lines [format "macro %s %s %.4f %.4f %.4f %.4f" [$master getName] [$master getType] \
    [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}] \
    [expr {[lindex [$master getOrigin] 0] / $units}] [expr {[lindex [$master getOrigin] 1] / $units}]]

foreach term [$master getMTerms] {
    set prefix [format "pin %s %s %s" [$term getName] [$term getIoType] [$term getSigType]]
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend lines {*}[shape_lines $prefix $box]
            incr shapes
        }
    }
    if {$shapes == 0} {
        lappend lines "$prefix none"
    }
}

foreach box [$master getObstructions] {
    lappend lines {*}[shape_lines obs $box]
}

set file [open $listing w]
puts $file [join $lines "\n"]
close $file
puts "lef_readback.tcl: [llength [$master getMTerms]] pins and [llength [$master getObstructions]] obstructions of [$master getName] in $listing"
