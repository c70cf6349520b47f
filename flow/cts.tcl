# ---------------------------------------------------------------
# cts.tcl : clock trunks, local trees and repair after the tree
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
source $flow_dir/cts_procs.tcl
source $flow_dir/cts_gates.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl
set_dont_use $layout_dont_use

# Delays are matched at the slow corner and hold is repaired at both.
if {[lsort [lmap scene [sta::scenes] {$scene name}]] ne {fast slow}} {
    error "the clock stage needs the slow and fast corners loaded"
}

# Trunks and upper tree levels stay on Metal4 and Metal5, above the crowded low layers.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ===============================================================
# Cells and rules of the trunks
# ===============================================================

set trunk_buffer  sg13g2_buf_16
set rib_buffer    sg13g2_buf_16
set tap_buffer    sg13g2_buf_16
set trunk_step    650.0

create_ndr -name clock_trunk -width {Metal4:Metal5 0.40} -spacing {Metal4:Metal5 0.42}

# ===============================================================
# Clock roots at the east edge
# ===============================================================

# The modulator clocks enter between the two FIFO pairs. Both glitch-free muxes
# and the carrier test muxes sit beside those ports, so that each mux is as far
# from clk_hr as from clk_lr and both carriers start from one point.
set east_x [expr {$outline_width - 60.0}]
set fifos  [macro_boxes $fifo_master]
set mux_y  [expr {([lindex $fifos 1 3] + [lindex $fifos 2 1]) / 2}]
place_cell u_tmux_hr.u_mux                 [expr {$east_x + 30}] [expr {$mux_y + 8}]
place_cell u_tmux_lr.u_mux                 [expr {$east_x + 30}] [expr {$mux_y - 8}]
place_cell u_clock_mux_a.u_gate_hr.u_icg   $east_x               [expr {$mux_y - 14}]
place_cell u_clock_mux_a.u_gate_lr.u_icg   $east_x               [expr {$mux_y - 22}]
place_cell u_clock_mux_a.u_or              [expr {$east_x - 20}] [expr {$mux_y - 18}]
place_cell u_tmux_car_a.u_mux              [expr {$east_x - 40}] [expr {$mux_y - 18}]
place_cell u_clock_mux_b.u_gate_hr.u_icg   $east_x               [expr {$mux_y + 14}]
place_cell u_clock_mux_b.u_gate_lr.u_icg   $east_x               [expr {$mux_y + 22}]
place_cell u_clock_mux_b.u_or              [expr {$east_x - 20}] [expr {$mux_y + 18}]
place_cell u_tmux_car_b.u_mux              [expr {$east_x - 40}] [expr {$mux_y + 18}]

# ===============================================================
# clk_mem trunk
# ===============================================================

# From the root on the west edge the trunk runs along the bottom rows of the
# upper west, above the west bank column, to the column gap. There it splits:
# north into a spine across the upper west, and south down the gap, from
# where ribs feed the bank channels and a run turns east through the open
# area above the east bank pair to the lane select, builders and FIFOs.
# The FIFO taps are the farthest, and every other tap is padded to them, so
# their run has the fewest stages and ends above the taps.
#
# The nodes in the column gap follow the bank columns, the spine follows the
# band between the west column and the north edge, and the nodes at the
# builders and FIFOs follow the FIFOs and the east edge. Coordinates given as
# numbers (the express, the mid node, the turn at y = 700 um, the east node
# and the heights of the nodes beyond it) lie in the bank array's frame,
# which stays on every outline.
set trunk_row [expr {$clock_entry_y + 2.0}]
lassign [macro_columns $bank_master] west_column east_column
lassign [lindex [lsearch -index 0 -inline [floorplan_regions $west_column $east_column] lane_select] 1 0] \
    lane_x0 lane_y0 lane_x1 lane_y1
set fifo_x    [lindex $fifos 0 0]
set west_edge [whole_micron [lindex $west_column 2]]
set gap_x     [whole_ten [expr {([lindex $west_column 2] + [lindex $east_column 0]) / 2}]]
set spine_y   [whole_ten [expr {([lindex $west_column 3] + $macro_halo + $core_north) / 2}]]
set split_w   [whole_micron [expr {($core_west + [lindex $west_column 2]) / 2}]]
set split_e   [whole_micron [expr {([lindex $west_column 2] + $core_notch_x) / 2}]]
set trunk_nodes [list \
    express   root      445                                          $trunk_row \
    centre    express   $gap_x                                       $trunk_row \
    north     centre    $gap_x                                       $spine_y \
    north_w   north     $split_w                                     $spine_y \
    north_e   north     $split_e                                     $spine_y \
    column_0  north_w   [expr {$split_w / 2}]                        $spine_y \
    column_1  north_w   [expr {($split_w + $west_edge) / 2}]         $spine_y \
    column_2  north_e   $split_e                                     $spine_y \
    mid       centre    $gap_x                                       1180 \
    south     centre    $gap_x                                       700 \
    east      south     1600                                         700 \
    lane      east      [whole_micron [expr {($lane_x0 + $lane_x1) / 2}]]  450 \
    build     east      [whole_ten [expr {($lane_x1 + $fifo_x) / 2}]]      500 \
    fifo      east      [expr {$outline_width - 500.0}]              [whole_micron $mux_y]]

place_cell u_tmux_mem.u_mux 12.0 [expr {$trunk_row + 4}]
set mem_root  [output_net u_tmux_mem.u_mux]

# Placement spreads some gated groups over a millimetre, which a single
# gate's tree would cross late. Such a gate gets a copy for each part of
# its registers that fits in gate_span.
set gate_span 400.0
set gate_copies 0
foreach load [load_pins $mem_root] {
    if {[is_clock_gate [lindex $load 0]]} {
        incr gate_copies [llength [split_gate [[[lindex $load 0] getInst] getName] $gate_span]]
    }
}
puts "clk_mem gates: $gate_copies copies for groups wider than $gate_span um"
set mem_sinks [load_pins $mem_root]

set trunk_nets [dict create root [add_buffer $trunk_buffer clk_mem_trunk_root $mem_root 24.0 $trunk_row]]
dict set trunk_place root [list 24.0 $trunk_row]
foreach {node parent x y} $trunk_nodes {
    dict set trunk_nets $node [add_buffer $trunk_buffer clk_mem_trunk_$node [dict get $trunk_nets $parent] $x $y]
    dict set trunk_place $node [list $x $y]
    puts [format "clk_mem node %-8s at %7.1f %7.1f" $node $x $y]
}

# ===============================================================
# clk_mem taps
# ===============================================================

# Each region gets one tap at the middle of its clock pins. A rib of buffers
# runs from its trunk node across to via_x, upright, then across to the tap.
# The bank regions are fed down the gap between the two bank columns, because
# banks block Metal4. Where SRAM leaves hang on a rib, it has at least one
# buffer, so that no trunk node drives more than eight pins.
#
# The tap boxes are bounded by the macros, the notch and the outline. East of
# the west column the upper west is cut into bands at y = 830, 1,180 and
# 1,530 um, beside the column, which stays on every outline. Each west bank
# pair's rib leaves the gap node nearest its pin channel.
set top       [whole_micron $outline_height]
set right     [whole_micron $outline_width]
set notch_w   [whole_micron $notch_x]
set notch_s   [whole_micron $notch_y]
set upper_y   [whole_micron [expr {[lindex $west_column 3] + $macro_halo}]]
set east_y    [whole_micron [expr {[lindex $east_column 3] + $macro_halo}]]
set lane_w    [whole_micron $lane_x0]
set lane_e    [whole_micron $lane_x1]
set lane_mid  [whole_micron [expr {($lane_y0 + $lane_y1) / 2}]]
set fifo_w    [whole_micron $fifo_x]
set fifo_mid  [whole_micron $mux_y]
set mem_regions [list \
    upper_0  [list 0 $upper_y $split_w $top]             column_0  {} \
    upper_1  [list $split_w $upper_y $west_edge $top]    column_1  {} \
    upper_2  [list $west_edge 1530 $split_e $top]        column_2  {} \
    upper_3  [list $split_e 1530 $notch_w $top]          column_2  {} \
    upper_4  [list $west_edge 1180 $notch_w 1530]        mid       {} \
    upper_5  [list $west_edge 830 $notch_w 1180]         mid       {} \
    upper_6  [list $west_edge $east_y $notch_w 830]      south     {}]

set west_banks [lsearch -all -inline -exact -real -index 0 [macro_boxes $bank_master] [lindex $west_column 0]]
set pair 0
set bank_floor 0
foreach {lower upper} $west_banks {
    set channel_y [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
    set south_reach [expr {abs($channel_y - [lindex [dict get $trunk_place south] 1])}]
    set mid_reach [expr {abs($channel_y - [lindex [dict get $trunk_place mid] 1])}]
    set ceiling [expr {$upper eq [lindex $west_banks end] ? $upper_y : [whole_micron [lindex $upper 3]]}]
    lappend mem_regions bank_$pair [list 0 $bank_floor $west_edge $ceiling] [expr {$south_reach <= $mid_reach ? "south" : "mid"}] $gap_x
    set bank_floor $ceiling
    incr pair
}
lappend mem_regions \
    bank_$pair  [list $west_edge 0 $lane_w $east_y]      south     $gap_x \
    lane_0   [list $lane_w 0 $lane_e $lane_mid]          lane      {} \
    lane_1   [list $lane_w $lane_mid $lane_e $notch_s]   lane      {} \
    open_e   [list $notch_w $east_y $lane_w $notch_s]    east      {} \
    build_0  [list $lane_e 0 $fifo_w $fifo_mid]          build     {} \
    build_1  [list $lane_e $fifo_mid $fifo_w $notch_s]   build     {} \
    fifo_0   [list $fifo_w 0 $right $fifo_mid]           fifo      {} \
    fifo_1   [list $fifo_w $fifo_mid $right $notch_s]    fifo      {}

# The single-port SRAMs give their read data late in the period, so their clock
# pins get leaves of their own in front of the taps, padded further below.
set lead_masters [list $bank_master $descriptor_master]
set mem_leads {}

set mem_taps {}
set mem_branches {}
set mem_gates {}
foreach {region box node via_x} $mem_regions {
    lassign $box x0 y0 x1 y1
    set loads {}
    foreach load $mem_sinks {
        lassign $load iterm x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend loads $load
        }
    }
    if {![llength $loads]} {
        continue
    }
    set gate_loads {}
    set free_loads {}
    foreach load $loads {
        if {[is_clock_gate [lindex $load 0]]} {
            lappend gate_loads $load
        } else {
            lappend free_loads $load
        }
    }
    lassign [centroid [expr {[llength $free_loads] ? $free_loads : $loads}]] tap_x tap_y
    if {$via_x eq {}} {
        set via_x $tap_x
    }

    set leads 0
    foreach load $loads {
        if {[[[[lindex $load 0] getInst] getMaster] getName] in $lead_masters} {
            incr leads
        }
    }
    lassign [dict get $trunk_place $node] node_x node_y
    set path [list $node_x $node_y $via_x $node_y $via_x $tap_y $tap_x $tap_y]
    set net [add_path $rib_buffer clk_mem_${region}_rib [dict get $trunk_nets $node] $path $trunk_step \
                 [expr {$leads > 0 || [llength $gate_loads] > 0}]]

    set tap_net [add_buffer $tap_buffer clk_mem_${region}_tap $net $tap_x $tap_y]

    # Each gate stands at the middle of its registers, and the region's gates
    # hang on branches of their own beside the tap, eight at most to a
    # branch, so that the branch, the gate and its small tree take the place
    # of the tap and the upper levels of the ungated tree.
    if {[llength $gate_loads]} {
        set gate_loads [lmap load $gate_loads {place_gate_at_sinks [lindex $load 0]}]
        set clusters [split_loads $gate_loads 8]
        set feed [dict create]
        if {[llength $clusters] + 1 + $leads > 8} {
            foreach group [split_loads [lmap cluster $clusters {list $cluster {*}[centroid $cluster]}] 8] {
                set name clk_mem_${region}_gates_feed[dict size $feed]
                set feed_net [add_buffer $tap_buffer $name $net {*}[centroid $group]]
                foreach entry $group {
                    dict set feed [lindex $entry 0] $feed_net
                }
            }
        }
        foreach cluster $clusters {
            lassign [centroid $cluster] gate_x gate_y
            set count [expr {[dict exists $mem_branches $region] ? [llength [dict get $mem_branches $region]] : 0}]
            set name clk_mem_${region}_gates_$count
            set source [expr {[dict exists $feed $cluster] ? [dict get $feed $cluster] : $net}]
            set branch [add_buffer $tap_buffer $name $source $gate_x $gate_y]
            move_pins [lmap load $cluster {lindex $load 0}] $branch
            dict lappend mem_branches $region $branch
        }
        dict set mem_gates $region [lmap load $gate_loads {[[lindex $load 0] getInst] getName}]
        puts [format "clk_mem gates %-8s %5d gates on %d branches" $region [llength $gate_loads] \
                  [llength [dict get $mem_branches $region]]]
    }
    foreach load $free_loads {
        lassign $load iterm x y
        if {[[[$iterm getInst] getMaster] getName] in $lead_masters} {
            set name clk_mem_lead_[llength $mem_leads]
            move_pins [list $iterm] [add_buffer sg13g2_buf_8 $name $net $x $y]
            lappend mem_leads [list $region $name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        } else {
            move_pins [list $iterm] $tap_net
        }
    }
    dict set mem_taps $region $tap_net
    puts [format "clk_mem tap %-8s %5d pins at %7.1f %7.1f in %s" $region [llength $loads] $tap_x $tap_y $box]
}

set left [expr {[llength [load_pins $mem_root]] - 1}]
if {$left != 0} {
    error "clk_mem root still drives $left clock pins outside every tap region"
}

# ===============================================================
# clk_cfg trunk
# ===============================================================

# clk_cfg runs beside the clk_mem express to the inner corner, where the bus
# registers and the bridge are placed, and has one tap there.
place_cell u_tmux_cfg.u_mux 12.0 [expr {$trunk_row + 12}]
set cfg_root  [output_net u_tmux_cfg.u_mux]
set cfg_loads [load_pins $cfg_root]
lassign [centroid $cfg_loads] cfg_x cfg_y
set cfg_row   [expr {$trunk_row + 8}]

set net [add_buffer $trunk_buffer clk_cfg_root $cfg_root 24.0 $cfg_row]
set net [add_path $trunk_buffer clk_cfg_express $net [list 24.0 $cfg_row $cfg_x $cfg_row $cfg_x $cfg_y] $trunk_step]
set cfg_tap [add_buffer $tap_buffer clk_cfg_tap $net $cfg_x $cfg_y]
move_pins [lmap load $cfg_loads {lindex $load 0}] $cfg_tap
puts [format "clk_cfg tap %5d pins at %7.1f %7.1f" [llength $cfg_loads] $cfg_x $cfg_y]

# ===============================================================
# Carrier roots
# ===============================================================

# The carrier test muxes are small cells at the east edge, up to 700 um from
# their sinks, so a strong buffer beside each one drives its tree.
set carrier_nets {}
foreach {carrier mux} {a u_tmux_car_a.u_mux b u_tmux_car_b.u_mux} {
    set root [output_net $mux]
    set loads [load_pins $root]
    lassign [[$block findInst $mux] getLocation] x y
    set net [add_buffer $trunk_buffer clk_car_${carrier}_root $root \
                 [expr {[ord::dbu_to_microns $x] - 12}] [ord::dbu_to_microns $y]]
    move_pins [lmap load $loads {lindex $load 0}] $net
    lappend carrier_nets $net
}

# ===============================================================
# Modulator clock branches
# ===============================================================

# Every sink of clk_hr and clk_lr other than the glitch-free muxes' clock gates
# (their synchronizers, enable flops and reset synchronizers) hangs on a branch
# of its own. The branch starts beside the test mux, so that the mux drives no
# long wire, and delay cells in front of it later bring these sinks to the
# arrival of the carrier sinks.
set mod_branches {}
foreach {clock mux} {clk_hr u_tmux_hr.u_mux clk_lr u_tmux_lr.u_mux} {
    set root [output_net $mux]
    set loads {}
    foreach load [load_pins $root] {
        if {[[[[lindex $load 0] getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend loads $load
        }
    }
    lassign [[$block findInst $mux] getLocation] x y
    set branch [add_buffer $trunk_buffer ${clock}_branch $root \
                    [expr {[ord::dbu_to_microns $x] - 12}] [ord::dbu_to_microns $y]]
    move_pins [lmap load $loads {lindex $load 0}] $branch
    dict set mod_branches $clock $branch
    puts [format "%s branch %3d pins around %7.1f %7.1f" $clock [llength $loads] {*}[centroid $loads]]
}

# ===============================================================
# clk_scan distribution
# ===============================================================

# clk_scan enters on the west edge beside clk_mem. A tap on the port net
# feeds the two west test muxes, and a buffered run from its own root takes
# clk_scan to the east edge, where a tap feeds the carrier test muxes. The
# west group is the latest in scan shift, since the clk_mem tree behind it is
# the longest, so its tap hangs on the port with no root in front. The west
# and carrier taps get their own delays further below.
set scan_net  [[$block findBTerm clk_scan] getNet]
set scan_row  [expr {$trunk_row - 4}]
set scan_east [list [expr {$east_x - 60}] $mux_y]
set scan_taps {
    west {u_tmux_mem.u_mux u_tmux_cfg.u_mux}
    car  {u_tmux_car_a.u_mux u_tmux_car_b.u_mux}
    mod  {u_tmux_hr.u_mux u_tmux_lr.u_mux}
}

set tap_net [add_buffer sg13g2_buf_4 clk_scan_west_tap $scan_net 30.0 [expr {$trunk_row + 8}]]
move_pins [lmap mux [dict get $scan_taps west] {[$block findInst $mux] findITerm A1}] $tap_net
set scan_root [add_buffer sg13g2_buf_8 clk_scan_root $scan_net 24.0 $scan_row]

# The east run follows the clk_mem trunk down the column gap and east
# through the open area above the east bank pair.
set net $scan_root
set stage 0
foreach {x y} [list 445 $scan_row $gap_x $scan_row $gap_x 700 1600 700 [expr {$east_x - 480}] $mux_y] {
    set net [add_buffer $trunk_buffer clk_scan_express_[incr stage] $net $x $y]
}
set tap_net [add_buffer sg13g2_buf_4 clk_scan_car_tap $net {*}$scan_east]
move_pins [lmap mux [dict get $scan_taps car] {[$block findInst $mux] findITerm A1}] $tap_net

# The muxes of clk_hr and clk_lr take clk_scan straight from the end of the
# run, with no tap. Their branches carry the carriers' delay behind 3 mm of
# run, and where they arrive last every other tree is padded to them, so a
# tap buffer there would add its delay to the insertion of all trees.
move_pins [lmap mux [dict get $scan_taps mod] {[$block findInst $mux] findITerm A1}] $net
if {[llength [load_pins $scan_net]] != 2} {
    error "clk_scan still reaches [expr {[llength [load_pins $scan_net]] - 2}] pins outside its taps"
}

# ===============================================================
# Local trees
# ===============================================================

set tree_options [list -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                      -sink_clustering_size 8 -sink_clustering_max_diameter 100 -apply_ndr none]
if {[info exists ::env(CTS_TOOL_TCL)]} {
    source $::env(CTS_TOOL_TCL)
}

detailed_placement
set gated_nets [lmap gate [concat {*}[dict values $mem_gates]] {gate_output_net $gate}]
set tree_nets [concat [dict values $mem_taps] $gated_nets [list $cfg_tap] $carrier_nets [dict values $mod_branches]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] {*}$tree_options
estimate_parasitics -placement

# ===============================================================
# Matched delays
# ===============================================================

# Every clk_mem tap and every gate is padded to the latest of them, the
# taps in front of the tap buffer and the gates in front of their clock pins.
set report [open $report_dir/clock_taps.txt w]
puts $report [format "%-16s %6s %9s %9s %9s %5s" tap pins before_ns after_ns target_ns pads]
set mem_pins {}
foreach {region net} $mem_taps {
    dict set mem_pins $region [tree_sinks $net]
}
set gates [concat {*}[dict values $mem_gates]]
set gate_before {}
foreach gate $gates {
    dict set gate_before $gate [mean_latency [gate_sinks $gate] clk_mem]
}
set latest [tcl::mathfunc::max {*}[dict values $gate_before]]
foreach {region pins} $mem_pins {
    set latest [expr {max($latest, [mean_latency $pins clk_mem])}]
}
foreach {region net} $mem_taps {
    set pins [dict get $mem_pins $region]
    set before [mean_latency $pins clk_mem]
    pad_to_target clk_mem_${region}_tap $pins clk_mem $latest
    puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" clk_mem_$region [llength $pins] $before \
                      [mean_latency $pins clk_mem] $latest [llength [pads_of clk_mem_${region}_tap]]]
}
set gate_after [balance_gates $gates clk_mem $latest]
foreach gate $gates {
    puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" $gate [llength [gate_sinks $gate]] \
                      [dict get $gate_before $gate] [dict get $gate_after $gate] $latest [llength [gate_pads $gate]]]
}
foreach gate $gates {
    dict set mem_pins $gate [gate_sinks $gate]
}

# Each single-port SRAM clock pin hangs on the input of its region's tap and
# is padded to arrive macro_lead ahead of the registers that take its read
# data, which gives that time to the read path. No SRAM clock may come more
# than skew_budget ahead of the latest clk_mem register, to keep the domain
# inside its skew window with room for the routed wires. With the gated
# groups the routed registers spread up to 0.27 ns above the taps' mean at
# sign-off's slow corner, against 0.21 ns before, so the budget is 0.30 ns.
set macro_lead  0.400
set skew_budget 0.300
set latest_pin 0.0
foreach pins [dict values $mem_pins] {
    foreach pin $pins {
        set latest_pin [expr {max($latest_pin, [pin_latency $pin clk_mem])}]
    }
}
foreach lead $mem_leads {
    lassign $lead region name pin
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set registers {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        lappend registers {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
    }
    set target [expr {max([mean_latency $registers clk_mem] - $macro_lead, $latest_pin - $skew_budget)}]
    set before [pin_latency $pin clk_mem]
    pad_to_target $name [list $pin] clk_mem $target
    puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" $name [llength $registers] $before \
                      [pin_latency $pin clk_mem] $target [llength [pads_of $name]]]
}

# clk_cfg meets clk_mem at the bridge, so its tap is padded to the bridge's clk_mem registers.
set bridge_mem {}
set bridge_cfg {}
foreach pin [get_pins -of_objects [get_cells u_bridge.*] -filter "is_register_clock == 1"] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk_mem" in $clocks} {
        lappend bridge_mem $pin
    } elseif {"clk_cfg" in $clocks} {
        lappend bridge_cfg $pin
    }
}
set bridge_target [mean_latency $bridge_mem clk_mem]
set before [mean_latency $bridge_cfg clk_cfg]
pad_to_target clk_cfg_tap $bridge_cfg clk_cfg $bridge_target
puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" clk_cfg_bridge [llength $bridge_cfg] $before \
                  [mean_latency $bridge_cfg clk_cfg] $bridge_target [llength [pads_of clk_cfg_tap]]]

# The two carriers are padded to the later one, so that both modulator clock
# domains hold one window and the branches can lead both carriers alike.
set carrier_latest [tcl::mathfunc::max {*}[lmap net $carrier_nets {mean_latency [tree_sinks $net] clk_hr}]]
foreach carrier {a b} net $carrier_nets {
    set pins [tree_sinks $net]
    set before [mean_latency $pins clk_hr]
    pad_to_target clk_car_${carrier}_root $pins clk_hr $carrier_latest
    puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" clk_car_$carrier [llength $pins] $before \
                      [mean_latency $pins clk_hr] $carrier_latest [llength [pads_of clk_car_${carrier}_root]]]
}

# Each branch is padded to branch_lead ahead of the carriers as its own clock
# reaches them. That keeps it inside the carriers' window, and in scan shift,
# where clk_scan passes no glitch-free mux on the way to the carriers, it
# keeps the branches from arriving after them. The flow's constraints hold
# the glitch-free muxes at high_rate, and the timer does not take a changed
# case analysis at their gates back, so the clk_lr target is the clk_hr one
# moved by the difference between the two test mux outputs. Both gates and
# both inputs of the OR cell are alike.
set branch_lead 0.350
set carrier_pins [concat {*}[lmap net $carrier_nets {tree_sinks $net}]]
set carrier_mean [mean_latency $carrier_pins clk_hr]
set branch_target [expr {[tcl::mathfunc::min {*}[lmap net $carrier_nets {mean_latency [tree_sinks $net] clk_hr}]] - $branch_lead}]
set mux_offset [expr {[pin_latency [get_pins u_tmux_lr.u_mux/X] clk_lr] - [pin_latency [get_pins u_tmux_hr.u_mux/X] clk_hr]}]
set branch_behind {}
foreach {clock mux target} [list clk_hr u_tmux_hr.u_mux $branch_target \
                                 clk_lr u_tmux_lr.u_mux [expr {$branch_target + $mux_offset}]] {
    set pins [tree_sinks [dict get $mod_branches $clock]]
    set before [mean_latency $pins $clock]
    pad_to_target ${clock}_branch $pins $clock $target
    set after [mean_latency $pins $clock]
    puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" ${clock}_branch [llength $pins] $before \
                      $after $target [llength [pads_of ${clock}_branch]]]
    dict set branch_behind $clock [expr {max($after, $target) - [pin_latency [get_pins $mux/A0] $clock]}]
}

# In scan_shift every tree hangs on clk_scan through a test mux. A probe clock
# on the port gives the arrival at each mux input, and the time from each mux
# to its sinks is that of the functional clock. The west and carrier taps
# are padded so that their trees arrive with the latest of the three groups.
unset_case_analysis [get_ports clk_scan]
create_clock -name scan_probe -period 50.0 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set behind [dict create \
    west [expr {$latest - [pin_latency [get_pins u_tmux_mem.u_mux/A0] clk_mem]}] \
    car  [expr {$carrier_mean - [pin_latency [get_pins u_tmux_car_a.u_mux/A0] clk_hr]}] \
    mod  [tcl::mathfunc::max {*}[dict values $branch_behind]]]
set scan_pins {}
set scan_latest 0.0
dict for {tap muxes} $scan_taps {
    dict set scan_pins $tap [lmap mux $muxes {get_pins $mux/A1}]
    set arrival [expr {[mean_latency [dict get $scan_pins $tap] scan_probe] + [dict get $behind $tap]}]
    set scan_latest [expr {max($scan_latest, $arrival)}]
}
dict for {tap muxes} $scan_taps {
    set pins [dict get $scan_pins $tap]
    set before [mean_latency $pins scan_probe]
    set target [expr {$scan_latest - [dict get $behind $tap]}]
    if {$tap ne "mod"} {
        pad_to_target clk_scan_${tap}_tap $pins scan_probe $target
    }
    puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %5d" clk_scan_$tap [llength $pins] $before \
                      [mean_latency $pins scan_probe] $target [llength [pads_of clk_scan_${tap}_tap]]]
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports clk_scan]
close $report

# Cells made here and by the tree builder join no supply net until the
# stored connection rules are applied again.
global_connect

# ===============================================================
# Trunk rules and protection
# ===============================================================

# The trunks get the wide rule, and the ribs, which end in the crowded pin
# channels, keep the default one. Repair must not resize or remove any of
# these cells.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clk_(mem|cfg|scan|hr|lr|car)_} $name]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {[regexp {_(root|trunk|express)(_|$)} $name]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [$net getName]]
}

# The gates' pads are held alike.
foreach gate [concat {*}[dict values $mem_gates]] {
    set count [llength [gate_pads $gate]]
    for {set index 0} {$index < $count} {incr index} {
        set pad_net [[[$block findInst ${gate}_pad$index] findITerm X] getNet]
        set_dont_touch [get_cells ${gate}_pad$index]
        set_dont_touch [get_nets [$pad_net getName]]
    }
}

# ===============================================================
# Spare flops
# ===============================================================

# The spare flops hang on clk_mem nets from placement, so the tree builder
# gives them leaves like any register. They are kept from repair only now.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops on the trees"

# ===============================================================
# Repair after the tree
# ===============================================================

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
estimate_parasitics -placement

# Hold into the SRAM inputs needs a margin of 0.1 ns on this kit.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.100
detailed_placement
check_placement -verbose
global_connect

# ===============================================================
# Reports and outputs
# ===============================================================

estimate_parasitics -placement
source $flow_dir/report.tcl

write_db $::env(STAGE_DIR)/$design_top.odb
write_def $::env(STAGE_DIR)/$design_top.def
write_sdc $::env(STAGE_DIR)/$design_top.sdc
