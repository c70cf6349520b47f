# ---------------------------------------------------------------
# floorplan.tcl : chip floorplan around the block abstract
# ---------------------------------------------------------------

# Sourced after the technology, cell and abstract LEFs are read. Every
# signal pin of the abstract gets a buffer outside the block, on the side
# that the pin faces, and one net to it.

set db    [ord::get_db]
set tech  [$db getTech]
set units [$tech getDbUnitsPerMicron]

proc dbu {microns} {
    global units
    return [expr {round($microns * $units)}]
}

# ===============================================================
# Masters
# ===============================================================

set block_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend block_masters $master
        }
    }
}
if {[llength $block_masters] != 1} {
    error "floorplan.tcl: [llength $block_masters] block macros are loaded, not one"
}
set block_master [lindex $block_masters 0]
set buffer_master [$db findMaster sg13g2_buf_1]

# ===============================================================
# Die
# ===============================================================

# The margin is a whole number of both track pitches (0.48 and 0.42 um),
# so that the block's pins stay on the chip's tracks.
set margin       100.8
set track_x      0.48
set track_y      0.42

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip pin_access_top]
set block_width  [expr {double([$block_master getWidth]) / $units}]
set block_height [expr {double([$block_master getHeight]) / $units}]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]
$block setDieArea [odb::Rect x [dbu 0] [dbu 0] [dbu $die_width] [dbu $die_height]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ===============================================================
# Block
# ===============================================================

set macro [odb::dbInst_create $block $block_master u_block]
$macro setOrient R0
$macro setLocation [dbu $margin] [dbu $margin]
$macro setPlacementStatus FIRM

# The L as the abstract's OVERLAP rectangles, in block coordinates
set outline {}
foreach box [$block_master getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} {
        lappend outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$outline eq {}} {
    error "floorplan.tcl: [$block_master getName] has no OVERLAP outline"
}

proc inside_outline {x y} {
    global outline
    foreach box $outline {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# A pin faces the side on which the point just beyond its shape lies
# outside the L.
proc facing {box} {
    global units
    set step [expr {$units / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides {}
    if {![inside_outline [expr {[$box xMin] - $step}] $y]} { lappend sides west }
    if {![inside_outline [expr {[$box xMax] + $step}] $y]} { lappend sides east }
    if {![inside_outline $x [expr {[$box yMin] - $step}]]} { lappend sides south }
    if {![inside_outline $x [expr {[$box yMax] + $step}]]} { lappend sides north }
    return $sides
}

# ===============================================================
# Pins and their edges
# ===============================================================

set pins {}
foreach term [$block_master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set boxes {}
    foreach pin [$term getMPins] {
        lappend boxes {*}[$pin getGeometry]
    }
    if {[llength $boxes] != 1} {
        error "floorplan.tcl: pin $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set sides [facing $box]
    if {[llength $sides] != 1} {
        error "floorplan.tcl: pin $name faces '$sides', not one side"
    }
    set side [lindex $sides 0]

    # Pin centre and the block edge that it sits on, in chip microns
    set pin_x [expr {$margin + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set pin_y [expr {$margin + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    switch $side {
        west  { set edge [expr {$margin + double([$box xMin]) / $units}] ; set along $pin_y }
        east  { set edge [expr {$margin + double([$box xMax]) / $units}] ; set along $pin_y }
        south { set edge [expr {$margin + double([$box yMin]) / $units}] ; set along $pin_x }
        north { set edge [expr {$margin + double([$box yMax]) / $units}] ; set along $pin_x }
    }
    dict lappend edges "$side $edge" $along
    lappend pins [list $term $side $edge $along]
}

# ===============================================================
# Buffers and nets
# ===============================================================

# Buffers stand in slots two rows high and six sites wide, so that no two
# share a rail. The first slot is driver_gap from the block edge, and a
# taken slot sends the buffer one slot further out. Each buffer is drawn
# a fifth of the way toward the middle of its edge's pins, so that most
# nets jog beside the block on Metal2 and Metal4 before they reach their
# pin, as a chip's wires do.
set driver_gap   10.0
set driver_pull  0.2
set row_height   [expr {double([$buffer_master getHeight]) / $units}]
set site_width   [expr {double([[$buffer_master getSite] getWidth]) / $units}]
set slot_width   [expr {6 * $site_width}]
set slot_height  [expr {2 * $row_height}]
set taken        [dict create]
set placed       0

foreach entry $pins {
    lassign $entry term side edge along
    set name [$term getName]
    set positions [dict get $edges "$side $edge"]
    set middle [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2.0}]
    set along [expr {$along + $driver_pull * ($middle - $along)}]

    # Slot along the edge, then outwards
    set slot [expr {int(floor($along / ($side in {west east} ? $slot_height : $slot_width)))}]
    for {set out 0} {[dict exists $taken $side,$edge,$slot,$out]} {incr out} {}
    dict set taken $side,$edge,$slot,$out 1
    switch $side {
        west  { set x [expr {$edge - $driver_gap - ($out + 1) * $slot_width}] ; set y [expr {$slot * $slot_height}] }
        east  { set x [expr {$edge + $driver_gap + $out * $slot_width}]       ; set y [expr {$slot * $slot_height}] }
        south { set x [expr {$slot * $slot_width}] ; set y [expr {$edge - $driver_gap - ($out + 1) * $slot_height}] }
        north { set x [expr {$slot * $slot_width}] ; set y [expr {$edge + $driver_gap + $out * $slot_height}] }
    }
    set x [expr {floor($x / $site_width) * $site_width}]
    set y [expr {floor($y / $row_height) * $row_height}]
    if {$x < 0 || $y < 0 || $x + $slot_width > $die_width || $y + $slot_height > $die_height} {
        error "floorplan.tcl: no room on the die for the buffer of pin $name"
    }

    set buffer [odb::dbInst_create $block $buffer_master u_pin_$placed]
    $buffer setOrient R0
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus FIRM

    # The buffer drives an input of the block and takes an output.
    set net [odb::dbNet_create $block $name]
    [$macro findITerm $name] connect $net
    if {[$term getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $net
    } else {
        [$buffer findITerm X] connect $net
    }
    incr placed
}

set groups [join [lmap key [dict keys $edges] {format "%d facing %s at %.1f um" [llength [dict get $edges $key]] {*}$key}] ", "]
puts "floorplan.tcl: [$block_master getName] at ($margin, $margin) on a die of $die_width x $die_height um, $placed pins with buffers ($groups)"
