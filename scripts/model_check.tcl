# ---------------------------------------------------------------
# model_check.tcl : port arcs of the routed block or its model
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set mode         $::env(VIEW_MODE)
set corner       $::env(VIEW_CORNER)
set form         $::env(MODEL_FORM)
set mode_sdc     $::env(MODE_SDC)
set table        $::env(STAGE_DIR)/arcs.txt

switch $corner {
    slow    { set cell_corner slow_1p08V_125C ; set macro_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set macro_corner fast_1p32V_m55C }
    default { error "model_check.tcl: corner '$corner' is neither slow nor fast" }
}

file delete -force $table $table.partial
set start_time [clock milliseconds]

# ===============================================================
# Routed block
# ===============================================================

# Timed as sign-off times it: the mode's own constraints with their
# drivers, loads and derates, the corner's SPEF and propagated clocks. The
# SPEF is read after the constraints, since a load set later is not seen.
proc read_routed {} {
    global platform_dir sram_dir cell_corner macro_corner corner design_top mode_sdc
    global bank_master descriptor_master fifo_master

    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master [list $bank_master $descriptor_master $fifo_master] {
        set lef [lindex [glob -nocomplain $platform_dir/lef/$master.lef $sram_dir/lef/$master.lef] 0]
        set lib [lindex [glob -nocomplain $platform_dir/lib/${master}_$macro_corner.lib \
                             $sram_dir/lib/${master}_$macro_corner.lib] 0]
        if {$lef eq {} || $lib eq {}} {
            error "model_check.tcl: no LEF or $macro_corner Liberty of $master"
        }
        read_lef $lef
        read_liberty $lib
    }

    set layout_dir $::env(LAYOUT_DIR)
    read_db $layout_dir/$design_top.odb
    read_sdc $mode_sdc
    if {[info exists ::env(PLAIN_TIMING_TCL)]} {
        source $::env(PLAIN_TIMING_TCL)
    }
    source $platform_dir/setRC.tcl
    read_spef $layout_dir/${design_top}_$corner.spef
    set_propagated_clock [all_clocks]
}

# ===============================================================
# Model
# ===============================================================

# The model is placed in a top whose ports are the block's own, taken
# from the final netlist's port declarations, and is timed as the chip
# times it: the same constraints on the top's ports, the 5% derates set
# globally and none on the block's instance.
proc read_model {} {
    global design_top mode cell_corner platform_dir mode_sdc model_lib

    set file [open $::env(NETLIST)]
    set header {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(wire|assign|[A-Za-z_]\w*\s+[\\A-Za-z_])} $line] && ![regexp {^\s*(input|output|inout|module)\M} $line]} {
            break
        }
        append header $line "\n"
    }
    close $file
    if {![regexp "^module\\s+$design_top\\s*\\((.*?)\\);(.*)$" $header -> port_list declarations]} {
        error "model_check.tcl: no module $design_top header in $::env(NETLIST)"
    }
    set ports [regsub -all {\s+} $port_list { }]
    set connections [lmap port [split $ports ,] {
        set port [string trim $port]
        string cat ".$port\($port\)"
    }]
    set wrapper $::env(STAGE_DIR)/model_top.v
    set file [open $wrapper w]
    puts $file "module model_top ($ports);"
    puts $file [string trim $declarations]
    puts $file "  $design_top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    # The drivers of the constraints come from the cell library.
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty $model_lib
    read_verilog $wrapper
    link_design model_top

    # Constraints on the block's inner pins match nothing here and are
    # only warned of.
    read_sdc $mode_sdc
    set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
    set_timing_derate -late  1.0 -cell_delay [get_cells u_block]
    set_propagated_clock [all_clocks]
}

# ===============================================================
# Session
# ===============================================================

set model_lib {}
if {$form eq "model"} {
    set model_lib $::env(VIEW_DIR)/${design_top}_${mode}_$cell_corner.lib
    if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
        set model_lib $::env(MODEL_LIB)
    }
    if {![file readable $model_lib]} {
        error "model_check.tcl: no model $model_lib"
    }
}

switch $form {
    routed  { read_routed }
    model   { read_model }
    default { error "model_check.tcl: MODEL_FORM '$form' is neither routed nor model" }
}

# Uncertainty belongs to whoever times the block, and the model leaves it out.
set_clock_uncertainty 0 [all_clocks]

set file [open $table.partial w]
puts $file "form $form"
puts $file "mode $mode"
puts $file "corner $corner"
if {$model_lib ne {}} {
    puts $file "liberty [file normalize $model_lib]"
}

# ===============================================================
# Clocks and ports
# ===============================================================

set clock_ports {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    set source [get_full_name [lindex $sources 0]]
    lappend clock_ports $source
    puts $file [format "clock %s %.4f %s" [get_name $clock] [get_property $clock period] $source]
}

set data_inputs {}
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    puts $file "port input $port"
    if {$port ni $clock_ports} {
        lappend data_inputs $port
    }
}
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach port $outputs {
    puts $file "port output $port"
}

# ===============================================================
# Port arcs
# ===============================================================

# Worst path end of a search, or nothing
proc worst_end {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq {} || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc nanoseconds {seconds} {
    expr {$seconds * 1e9}
}

# Each clock in turn is the reference of every input, which switches at 0,
# and of every output, with one timing update for each. Setup and hold
# count from the clock edge at its port, and the exceptions of the
# constraints act alike on both forms.
set arc_count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    if {$data_inputs ne {}} {
        set_input_delay 0 -clock $clock [get_ports $data_inputs]
    }
    set_output_delay 0 -clock $clock [get_ports $outputs]

    foreach port $data_inputs {
        foreach edge {rise fall} {
            set setup [worst_end -${edge}_from [get_ports $port] -to $clock -path_delay max]
            if {$setup ne {}} {
                puts $file [format "setup %s %s %s %.5f %s %s" $port $name $edge \
                    [expr {$period - [nanoseconds [$setup slack]]}] [$setup check_role] [get_full_name [$setup pin]]]
                incr arc_count
            }
            set hold [worst_end -${edge}_from [get_ports $port] -to $clock -path_delay min]
            if {$hold ne {}} {
                puts $file [format "hold %s %s %s %.5f %s %s" $port $name $edge \
                    [expr {-[nanoseconds [$hold slack]]}] [$hold check_role] [get_full_name [$hold pin]]]
                incr arc_count
            }
        }
    }

    # A path that starts at an input port is a path through the block,
    # and is kept apart from the clock to output.
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay $side \
                              -group_path_count 8 -endpoint_path_count 8]
                set register {}
                set through {}
                foreach end $ends {
                    set start [get_full_name [$end startpoint]]
                    set kind [expr {[string first / $start] < 0 ? "through" : "register"}]
                    if {[set $kind] eq {} || [$end slack] < [[set $kind] slack]} {
                        set $kind $end
                    }
                }
                foreach {kind figure} [list register clock_to_output_$side through through_$side] {
                    set end [set $kind]
                    if {$end ne {}} {
                        puts $file [format "%s %s %s %s %.5f %s" $figure $port $name $edge \
                            [nanoseconds [$end data_arrival_time]] [get_full_name [$end startpoint]]]
                        incr arc_count
                    }
                }
            }
        }
    }
}

# ===============================================================
# Insertion
# ===============================================================

# Rising edge at the port to rising edge at every sink, derates included,
# with the clock tree delay inside the SRAMs and the model. The other edge
# pairs go into the table for the record only.
set section {%s -> %s\n.*?\n\s*(-?[\d.]+)\s+network latency (\S+)\n\s*(-?[\d.]+)\s+network latency (\S+)\n}
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 5}
    foreach {from to} {rise rise rise fall fall rise fall fall} {
        if {[regexp [format $section $from $to] $text -> low low_sink high high_sink]} {
            if {$from eq "rise" && $to eq "rise"} {
                puts $file [format "insertion_min %s rise %.5f %s" $name $low $low_sink]
                puts $file [format "insertion_max %s rise %.5f %s" $name $high $high_sink]
                incr arc_count 2
            } else {
                puts $file [format "latency_min %s %s %s %.5f %s" $name $from $to $low $low_sink]
                puts $file [format "latency_max %s %s %s %.5f %s" $name $from $to $high $high_sink]
            }
        } elseif {[string match "*$from -> $to*" $text]} {
            error "model_check.tcl: unparsed $from to $to latency of $name:\n$text"
        }
    }
}

# The timer counts the model's clock tree arcs only at a clock pin that
# also launches an output. The arrival and slew at each clock pin let the
# judge take those arcs from the model's tables for every clock.
if {$form eq "model"} {
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        set pin [get_pins u_block/$source]
        puts $file [format "clock_pin %s %s %.6f %.6f %.6f %.6f" [get_name $clock] [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
    }
}

puts $file [format "end %d arcs in %.1f s" $arc_count [expr {([clock milliseconds] - $start_time) / 1000.0}]]
close $file
file rename -force $table.partial $table
puts "model_check.tcl: $arc_count $form arcs of $mode at the $corner corner in $table"
