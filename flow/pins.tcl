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
    global die_outline notch_box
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
        east        {set fixed [expr {[lindex $die_outline 2] - $inset}];            set layer $pin_layer_horizontal}
        notch_west  {set fixed [expr {[lindex $notch_box 0] - $inset - $notch_gap}];  set layer $pin_layer_horizontal}
        default     {error "unknown edge $edge"}
    }
    set step [expr {$direction eq "down" || $direction eq "west" ? -$pitch : $pitch}]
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

# The west bank column rises to y = 1,480 um, so every west port stands above
# it. Beside a bank its wires would have only the 20 um between the die edge
# and the bank to turn north in.
place_group west 1860 down {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
place_group west 1700 down {req_data req_valid req_ready}
place_group west 1590 down {test_mode scan_en scan_in scan_out}

# clk_mem and clk_cfg enter side by side at y = 1,500, a few tracks apart.
# clk_scan enters beside them, because in scan shift it feeds their test
# muxes with no buffer in between.
place_group west 1516 down {clk_scan}
place_group west 1508 down {clk_cfg}
place_group west 1500 down {clk_mem}
place_group west 1492 down {rst_mem_n}

# ===============================================================
# East edge, south of the notch
# ===============================================================

place_group east  181 up   {mod0_data mod0_start mod1_data mod1_start mod_a_strobe mod_a_rate}
place_group east  483 down {clk_hr}
place_group east  475 down {rst_mod_n}
place_group east  467 down {clk_lr}
place_group east  698 up   {mod2_data mod2_start mod3_data mod3_start mod_b_strobe mod_b_rate}

# ===============================================================
# Notch inner edges
# ===============================================================

# Both bus channels stand on the notch's west edge, by the bus registers.
# Pins on its south edge would sit above the lower east, 300 um or more
# from the bridge.
place_group notch_west   958 up   {s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb
                                    s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready
                                    s_axil_araddr s_axil_arvalid s_axil_arready s_axil_rdata s_axil_rresp
                                    s_axil_rvalid s_axil_rready cfg_irq rst_cfg_n} $notch_pin_pitch
