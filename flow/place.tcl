# ---------------------------------------------------------------
# place.tcl : global placement, repair and legalization
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ===============================================================
# Global placement
# ===============================================================

# The regions are fences in this placer, and buffers that join no region would be
# pushed out of them, so global placement adds none and the regions go after it.
source $flow_dir/steering.tcl

# The read data of all eight banks turn into the crossbar at the lane select's
# west edge, so its cells keep free sites beside them to leave that edge tracks.
set_placement_padding -instances [get_cells u_crossbar.*] -left $crossbar_padding_sites -right $crossbar_padding_sites

# The corner where the crossing read data turn north had one global-route
# cell a track over after repair, so global placement leaves it empty.
set lane_west [[lindex [[dict get $regions lane_select] getBoundaries] 0] xMin]
lassign [lmap value $lane_mouth_span {ord::microns_to_dbu $value}] mouth_y0 mouth_y1
set mouth [odb::dbBlockage_create [ord::get_db_block] $lane_west $mouth_y0 \
               [expr {$lane_west + [ord::microns_to_dbu $lane_mouth_width]}] $mouth_y1]
$mouth setSoft

global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed \
    -keep_resize_below_overflow 0

# ===============================================================
# Bank output registers
# ===============================================================

# The SRAM read stage leaves no room for wire, so each output register is
# locked in the first free row beside its A_DOUT pin before the chains are
# stitched. The pin is 11.24 um from the next and the scan flop is wider,
# so neighbouring bits alternate between the first two rows.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Rows beside a pin edge, nearest first.
proc rows_beside {rows edge_y side halo count} {
    set beside {}
    foreach row $rows {
        lassign $row y_min y_max
        if {$side > 0 && $y_min >= $edge_y + $halo} {
            lappend beside [list [expr {$y_min - $edge_y}] $row]
        } elseif {$side < 0 && $y_max <= $edge_y - $halo} {
            lappend beside [list [expr {$edge_y - $y_max}] $row]
        }
    }
    set ys [lsort -integer -unique [lmap entry $beside {lindex $entry 1 0}]]
    if {$side < 0} {
        set ys [lreverse $ys]
    }
    set ys [lrange $ys 0 [expr {$count - 1}]]
    return [lmap entry [lsort -integer -index 0 $beside] {
        if {[lindex $entry 1 0] ni $ys} continue
        lindex $entry 1
    }]
}

set halo [ord::microns_to_dbu $macro_halo]
set slack_x [ord::microns_to_dbu 3.0]
set locked 0
set held_registers {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} {
        continue
    }
    set bank_box [$bank getBBox]
    set middle_y [expr {([$bank_box yMin] + [$bank_box yMax]) / 2}]
    foreach iterm [$bank getITerms] {
        if {![regexp {^A_DOUT\[\d+\]$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set register {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                set register [$load getInst]
            }
        }
        if {$register eq {} || [llength [$net getITerms]] != 2} {
            error "[$bank getName]/[[$iterm getMTerm] getName] does not drive exactly one register"
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > $middle_y} {
            set candidates [rows_beside $rows [$bank_box yMax] 1 $halo 3]
        } else {
            set candidates [rows_beside $rows [$bank_box yMin] -1 $halo 3]
        }
        set width [[$register getMaster] getWidth]
        set spot {}
        foreach row $candidates {
            lassign $row y_min y_max x_min x_max orient site
            set x0 [expr {$x_min + (($pin_x - $width / 2 - $x_min) / $site) * $site}]
            for {set step 0} {$step * $site <= $slack_x && $spot eq {}} {incr step} {
                foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
                    if {$x < $x_min || $x + $width > $x_max} {
                        continue
                    }
                    set free 1
                    foreach span [expr {[dict exists $taken $y_min] ? [dict get $taken $y_min] : {}}] {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set spot [list $x $y_min $orient]
                        break
                    }
                }
            }
            if {$spot ne {}} {
                break
            }
        }
        if {$spot eq {}} {
            error "no free site beside [$bank getName]/[[$iterm getMTerm] getName]"
        }
        lassign $spot x y orient
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus LOCKED
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend held_registers $register
        incr locked
    }
}
puts "place: $locked bank output registers locked at their pins"

# Scan chains are stitched by location, then the placement is refined. The
# regions hold through the refinement, or the bank registers follow their
# chain neighbours out of the pin channels, and new lockup cells join the
# region of their neighbours.
if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] eq "NULL" && ![[$inst getMaster] isBlock]} {
            set home [neighbour_region $inst]
            if {$home ne {}} {
                [dict get $regions $home] addInst $inst
            }
        }
    }
    global_placement -incremental -timing_driven -virtual_cts -density $place_density -random_seed $place_seed \
        -keep_resize_below_overflow 0
}

# ===============================================================
# Reset and scan enable trees
# ===============================================================

# Repair alone builds these nets as long chains of small buffers along the
# lines of registers, which failed recovery into the far banks. Each net gets
# a buffer at the centre of its loads in every bank channel, and in every
# tile of the other regions, fed from one buffer beside the driver. Repair
# then builds the trunk and the local trees below them.
proc plan_tree {net tile_size buffer_cell name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set tile [ord::microns_to_dbu $tile_size]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set region [$inst getRegion]
        set key [expr {$region eq "NULL" ? "free" : [$region getName]}]
        lassign [$inst getLocation] x y
        if {![string match bank_channel_* $key]} {
            append key _[expr {$x / $tile}]_[expr {$y / $tile}]
        }
        dict lappend groups $key $iterm
    }
    if {[dict size $groups] < 2} {
        error "net [$net getName] has [dict size $groups] load groups"
    }

    set trunk [odb::dbNet_create $block ${name}_trunk]
    set root [odb::dbInst_create $block $master ${name}_root]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            $root setLocation $x $y
        }
    }
    foreach bterm [$net getBTerms] {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        $root setLocation [$pin_box xMin] [$pin_box yMin]
    }
    $root setPlacementStatus PLACED
    [$root findITerm X] connect $trunk

    set index 0
    dict for {key loads} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set branch [odb::dbNet_create $block ${name}_$index]
        set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm X] connect $branch
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setDoNotTouch 1
        puts [format "place: %-24s %5d loads of %s" [$buffer getName] [llength $loads] $key]
        incr index
    }
    [$root findITerm A] connect $net
    $root setDoNotTouch 1
}

# The synchronized reset reaches its registers through an inverter pair.
set block [ord::get_db_block]
set reset_net [[[$block findInst u_rsync_mem.stage2\$_DFF_PN0_] findITerm Q] getNet]
set pending [list $reset_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getITerms]] > [llength [$reset_net getITerms]]} {
        set reset_net $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
plan_tree $reset_net $tree_tile $tree_buffer_cell reset_mem
plan_tree [$block findNet scan_en] $tree_tile $tree_buffer_cell scan_enable

foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# ===============================================================
# Read data repeaters
# ===============================================================

# The read data of the southern west pair cross the east pair on Metal5, over
# the bank of the same slot, and stay out of the east pair's pin channel. Each
# bit gets a repeater in the column gap within the height of that east bank,
# since the west banks stand up to 20 um higher than their partners and a
# height taken from the west bank sends the top bits over a channel or a gap.
# The repeater and the net it drives are kept from repair, whose buffers on
# the straight line over the east pair would be legalized into its channel.
# The upper west pairs have no bank east of them, and their read data run
# through the open area without repeaters.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
    }
}
set column_edges [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
set west_banks {}
set east_banks {}
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xMin] == [lindex $column_edges 0]} {
        lappend west_banks [list [$box yMin] $bank]
    } else {
        lappend east_banks [list [$box yMin] $bank]
    }
}
set west_banks [lmap entry [lsort -integer -index 0 $west_banks] {lindex $entry 1}]
set east_banks [lmap entry [lsort -integer -index 0 $east_banks] {lindex $entry 1}]
if {[llength $east_banks] == 0 || [llength $west_banks] < [llength $east_banks]} {
    error "bank columns: [llength $west_banks] west, [llength $east_banks] east"
}
set repeater_master [[ord::get_db] findMaster $rdata_repeater_cell]
set repeaters 0
set placed_repeaters {}
set slot 0
foreach bank [lrange $west_banks 0 [expr {[llength $east_banks] - 1}]] partner $east_banks {
    set box [$bank getBBox]
    set partner_box [$partner getBBox]
    set gap_x [ord::dbu_to_microns [expr {([$box xMax] + [lindex $column_edges 1]) / 2}]]
    set bottom [ord::dbu_to_microns [$partner_box yMin]]

    # The spread stops one row short of the bank's top edge. Otherwise the top
    # bit's repeater lands in the row at the edge and its wire runs in the strip.
    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set height [expr {[ord::dbu_to_microns [$partner_box getDY]] - $row_height}]
    set bits [llength [lsearch -all -regexp [lmap iterm [$bank getITerms] {[$iterm getMTerm] getName}] {^A_DOUT\[}]]
    foreach iterm [$bank getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set register {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                set register [$load getInst]
            }
        }
        if {$register eq {}} {
            error "no output register at [$bank getName]/A_DOUT\[$bit\]"
        }
        foreach pin [$register getITerms] {
            if {[$pin isOutputSignal]} {
                set register_net [$pin getNet]
            }
        }

        # The scan link to the next flop in the channel stays on the register's own net.
        set east_loads {}
        foreach load [$register_net getITerms] {
            if {[$load isInputSignal] && [lindex [[$load getInst] getLocation] 0] > [lindex $column_edges 1]} {
                lappend east_loads $load
            }
        }
        if {$east_loads eq {}} {
            error "[$register getName] has no load east of the column gap"
        }
        set y [expr {$bottom + ($bit + 0.5) * $height / $bits}]
        set crossing [odb::dbNet_create $block rdata_crossing_${slot}_$bit]
        set repeater [odb::dbInst_create $block $repeater_master rdata_repeater_${slot}_$bit]
        $repeater setLocation [ord::microns_to_dbu $gap_x] [ord::microns_to_dbu $y]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $register_net
        [$repeater findITerm X] connect $crossing
        foreach load $east_loads {
            $load disconnect
            $load connect $crossing
        }
        $repeater setDoNotTouch 1
        $crossing setDoNotTouch 1
        lappend placed_repeaters $repeater
        incr repeaters
    }
    incr slot
}
if {$repeaters == 0} {
    error "no read data repeaters placed"
}
puts "place: $repeaters read data repeaters in the column gap"

# The output registers and their pin nets are kept from repair only now,
# since the stitching, the trees and the repeaters have to rewire them.
# A chain that ends on one of them drives its scan_out port from the bank
# array, and repair leaves that port wire unbuffered, so the port gets its
# own buffer beside the register. A chain that starts on one gets a buffer
# beside its scan_in pin, which the port buffering leaves out, so that the
# timing models do not see a millimetre of wire behind the pin.
set port_buffers 0
foreach register $held_registers {
    foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set port_name [string map {[ _ ] {}} [$bterm getName]]
                set port_net [odb::dbNet_create $block ${port_name}_held]
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${port_name}_held_buffer]
                set pin_box [[lindex [$bterm getBPins] 0] getBBox]
                $buffer setLocation [$pin_box xMin] [$pin_box yMin]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect [$iterm getNet]
                $iterm disconnect
                $iterm connect $port_net
                [$buffer findITerm X] connect $port_net
                incr port_buffers
            }
        }
    }
    $register setDoNotTouch 1
    foreach iterm [$register getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            [$iterm getNet] setDoNotTouch 1
        }
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            set port_name [string map {[ _ ] {}} [$bterm getName]]
            set port_net [odb::dbNet_create $block ${port_name}_held]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${port_name}_held_buffer]
            lassign [$register getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [$iterm getNet]
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm X] connect $port_net
            incr port_buffers
        }
    }
}
puts "place: $port_buffers ports buffered behind held registers"

# ===============================================================
# Repair and legalization
# ===============================================================

# Port buffers go in after global placement, which would drop them as inner buffers.
# Both flags are given so that every switching port gets its buffer.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2

# Spare cells join after repair, which they must not feed, and are legalized
# with the design's own cells.
source $flow_dir/spare_cells.tcl

# The repeaters and the spare cells are locked once legal, or the wire length
# improvement slides them along their nets.
detailed_placement
foreach inst [concat $placed_repeaters $spare_cells] {
    $inst setPlacementStatus LOCKED
}
improve_placement

file mkdir $::env(STAGE_DIR)/reports
set report [open $::env(STAGE_DIR)/reports/spare_cells.txt w]
puts $report [join {instance master cluster x_um y_um} "\t"]
foreach inst $spare_cells {
    lassign [$inst getLocation] x y
    puts $report [join [list [$inst getName] [[$inst getMaster] getName] [lindex [split [$inst getName] _] 1] \
                            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] "\t"]
}
close $report
check_placement -verbose
global_connect

# ===============================================================
# Reports and outputs
# ===============================================================

estimate_parasitics -placement
source $flow_dir/report.tcl

write_db $::env(STAGE_DIR)/$design_top.odb
write_def $::env(STAGE_DIR)/$design_top.def
write_verilog $::env(STAGE_DIR)/$design_top.v
write_sdc $::env(STAGE_DIR)/$design_top.sdc
