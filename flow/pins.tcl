# ---------------------------------------------------------------
# pins.tcl : port groups on the edges of the L
# ---------------------------------------------------------------

# Bits of one port, lowest index first.
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {$bits eq {}} {
        error "no port $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places the ports one pitch apart along an edge, from start in the given direction.
# Each pin lies just inside the die with one end on the edge.
proc place_group {edge start direction ports {pitch {}}} {
    global pin_layer_horizontal pin_layer_vertical pin_pitch pin_width pin_length track_pitch_x track_pitch_y
    global outline_width notch_x
    if {$pitch eq {}} {
        set pitch $pin_pitch
    }
    set inset [expr {$pin_length / 2}]

    # The router takes the notch as an obstruction, so a pin that ends on its
    # edge shorts to it, and one that ends a grid step inside breaks the
    # layer's spacing. Notch pins end one minimum spacing inside.
    set notch_gap [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getSpacing]]
    switch $edge {
        west        {set fixed $inset;                               set layer $pin_layer_horizontal}
        east        {set fixed [expr {$outline_width - $inset}];             set layer $pin_layer_horizontal}
        notch_west  {set fixed [expr {$notch_x - $inset - $notch_gap}];      set layer $pin_layer_horizontal}
        default     {error "unknown edge $edge"}
    }
    set step [expr {$direction eq "down" || $direction eq "west" ? -$pitch : $pitch}]
    puts [format "pins: %-10s from %8.2f %-4s at a %.3f um pitch, %s" $edge $start $direction $pitch [lindex $ports 0]]
    set along $start
    foreach base $ports {
        foreach name [port_bits $base] {
            if {$layer eq $pin_layer_horizontal} {
                set y [expr {round($along / $track_pitch_y) * $track_pitch_y}]
                set location [list $fixed $y]
                set size [list $pin_length $pin_width]
            } else {
                set x [expr {round($along / $track_pitch_x) * $track_pitch_x}]
                set location [list $x $fixed]
                set size [list $pin_width $pin_length]
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
            set along [expr {$along + $step}]
        }
    }
}

# ===============================================================
# West edge
# ===============================================================

# clk_mem and clk_cfg enter side by side at clock_entry_y, a few tracks apart.
# clk_scan enters beside them, because in scan shift it feeds their test
# muxes with no buffer in between. Every west port stands above the west bank
# column. Beside a bank its wires would have only the 20 um between the die
# edge and the bank to turn north in.
set column_top [lindex [macro_columns $bank_master] 0 3]
if {$clock_entry_y - 8 < $column_top + $macro_halo} {
    error "rst_mem_n at y = [expr {$clock_entry_y - 8}] um stands beside the west bank column, whose halo ends at [expr {$column_top + $macro_halo}] um"
}
place_group west [expr {$clock_entry_y + 16}] down {clk_scan}
place_group west [expr {$clock_entry_y + 8}]  down {clk_cfg}
place_group west $clock_entry_y               down {clk_mem}
place_group west [expr {$clock_entry_y - 8}]  down {rst_mem_n}

# The ingest, request and test groups run down from 33 um under the north
# edge to the clock group, with 8, 6 and 4 pitches after each. Where the edge
# is too short for them at pin_pitch, they share it at a smaller pitch, which
# keeps at least three Metal3 tracks per pin.
set west_groups {
    {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}  8
    {req_data req_valid req_ready}                                        6
    {test_mode scan_en scan_in scan_out}                                  4
}
set west_top [expr {$outline_height - 33.0}]
set west_spans {}
foreach {ports gap} $west_groups {
    lappend west_spans [expr {[llength [concat {*}[lmap base $ports {port_bits $base}]]] - 1 + $gap}]
}
set west_pitch [expr {min($pin_pitch, ($west_top - $clock_entry_y - 16) / [tcl::mathop::+ {*}$west_spans])}]
if {$west_pitch < 3 * $track_pitch_y} {
    error "the west edge leaves a pitch of [format %.2f $west_pitch] um for its ports, under three tracks"
}
set along $west_top
foreach {ports gap} $west_groups span $west_spans {
    place_group west $along down $ports $west_pitch
    set along [expr {$along - $span * $west_pitch}]
}

# ===============================================================
# East edge, south of the notch
# ===============================================================

# The rate FIFOs stand south to north, so the first and the third face north
# into their pairs' pin channels. Each carrier's ports enter its pair's
# channel about 24 um above the channel floor, and the modulator clocks
# enter halfway between the pairs, rst_mod_n on the whole micron below.
set fifos         [macro_boxes $fifo_master]
set south_floor   [lindex $fifos 0 3]
set north_floor   [lindex $fifos 2 3]
set between_pairs [expr {([lindex $fifos 1 3] + [lindex $fifos 2 1]) / 2}]
set mod_clock_y   [expr {floor($between_pairs)}]

place_group east  [expr {$south_floor + 23.87}] up   {mod0_data mod0_start mod1_data mod1_start mod_a_strobe mod_a_rate}
place_group east  [expr {$mod_clock_y + 8}]     down {clk_hr}
place_group east  $mod_clock_y                  down {rst_mod_n}
place_group east  [expr {$mod_clock_y - 8}]     down {clk_lr}
place_group east  [expr {$north_floor + 24.27}] up   {mod2_data mod2_start mod3_data mod3_start mod_b_strobe mod_b_rate}

# ===============================================================
# Notch inner edges
# ===============================================================

# Both bus channels stand on the notch's west edge, by the bus registers,
# from 11.5 um above the notch. Pins on its south edge would sit above the
# lower east, 300 um or more from the bridge.
place_group notch_west   [expr {$notch_y + 11.5}] up \
                                   {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb
                                    s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready
                                    s_axil_araddr s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp
                                    s_axil_rvalid s_axil_rready cfg_irq rst_cfg_n} $notch_pin_pitch
