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
set table        $::env(STAGE_DIR)/arcs.txt

# ===============================================================
# Arcs
# ===============================================================

# One input and one output of each mode, each with the clock that the
# model relates it to. The clocks' insertion is compared too.
set arcs [dict create \
    high_rate  {input {s_axis_tdata[0]} clk_mem  output {mod0_data[0]} clk_hr} \
    low_rate   {input {s_axis_tdata[0]} clk_mem  output {mod0_data[0]} clk_lr} \
    scan_shift {input {scan_in[0]}      clk_scan output {scan_out[0]}  clk_scan}]
if {![dict exists $arcs $mode]} {
    error "model_check.tcl: no arcs for mode '$mode'"
}
lassign [dict get $arcs $mode] - input_port input_clock - output_port output_clock

# Both sessions drive the ports with no slew and load the output alike.
set output_load 0.020

switch $corner {
    slow    { set cell_corner slow_1p08V_125C ; set macro_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set macro_corner fast_1p32V_m55C }
    default { error "model_check.tcl: corner '$corner' is neither slow nor fast" }
}

# ===============================================================
# Routed block
# ===============================================================

proc read_routed {} {
    global platform_dir sram_dir cell_corner macro_corner corner design_top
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
    if {[info exists ::env(PLAIN_TIMING_TCL)]} {
        source $::env(PLAIN_TIMING_TCL)
    }
    source $platform_dir/setRC.tcl
    read_spef $layout_dir/${design_top}_$corner.spef

    # The tree flag stays unset, so the port budgets count from the clock
    # ports as the model's arcs do.
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
}

# ===============================================================
# Model
# ===============================================================

# The model is placed in a top whose ports are the block's own, taken
# from the final netlist's port declarations.
proc read_model {} {
    global design_top mode cell_corner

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

    set model_lib $::env(VIEW_DIR)/${design_top}_${mode}_$cell_corner.lib
    if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
        set model_lib $::env(MODEL_LIB)
    }
    read_liberty $model_lib
    read_verilog $wrapper
    link_design model_top

    # Clocks as the routed session found them, on the ports of the same name.
    set file [open $::env(ROUTED_TABLE)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "clock"} {
            lassign $line - name period source
            create_clock -name $name -period $period [get_ports $source]
        }
    }
    close $file

    # With ideal clocks the timer takes the model's insertion off its
    # checks, as if the block's registers were clocked at the port.
    set_propagated_clock [all_clocks]
}

# ===============================================================
# Session
# ===============================================================

switch $form {
    routed  { read_routed }
    model   { read_model }
    default { error "model_check.tcl: MODEL_FORM '$form' is neither routed nor model" }
}

# Uncertainty belongs to whoever times the block, and the model leaves it out.
set_clock_uncertainty 0 [all_clocks]
set_input_transition 0 [get_ports [list $input_port $input_clock $output_clock]]
set_load $output_load [get_ports $output_port]
set_input_delay 0 -clock $input_clock [get_ports $input_port]
set_output_delay 0 -clock $output_clock [get_ports $output_port]

# ===============================================================
# Table
# ===============================================================

proc worst_path {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        error "model_check.tcl: [llength $ends] $side paths for $args"
    }
    return [lindex $ends 0]
}

set file [open $table w]
puts $file "form $form"
puts $file "mode $mode"
puts $file "corner $corner"
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    puts $file [format "clock %s %.4f %s" [get_name $clock] [get_property $clock period] \
        [get_full_name [lindex $sources 0]]]
}

# Setup and hold at the input, as the time before and after the clock
# edge at its port, from paths that start at the port with no delay.
set period [get_property [get_clocks $input_clock] period]
set setup_end [worst_path max -from [get_ports $input_port]]
set hold_end  [worst_path min -from [get_ports $input_port]]
puts $file [format "setup %s %s %.4f" $input_port $input_clock \
    [expr {$period - [sta::time_sta_ui [$setup_end slack]]}]]
puts $file [format "hold %s %s %.4f" $input_port $input_clock [expr {-[sta::time_sta_ui [$hold_end slack]]}]]

# Clock to output, from the clock edge at its port.
proc output_arcs {file suffix} {
    global output_port output_clock
    set late  [worst_path max -to [get_ports $output_port]]
    set early [worst_path min -to [get_ports $output_port]]
    puts $file [format "clock_to_output_max%s %s %s %.4f" $suffix $output_port $output_clock \
        [sta::time_sta_ui [$late data_arrival_time]]]
    puts $file [format "clock_to_output_min%s %s %s %.4f" $suffix $output_port $output_clock \
        [sta::time_sta_ui [$early data_arrival_time]]]
}

# Insertion, rising edge to rising edge, over every sink of the clock. In
# the model it is the clock tree path of the clock pin.
proc insertion {file suffix} {
    global input_clock output_clock
    foreach clock [lsort -unique [list $input_clock $output_clock]] {
        with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 4}
        set pattern {rise -> rise.*?\n\s*(-?[\d.]+)\s+network latency (\S+)\n\s*(-?[\d.]+)\s+network latency (\S+)\n}
        if {![regexp $pattern $text -> low low_sink high high_sink]} {
            error "model_check.tcl: no rise to rise latency of $clock"
        }
        puts $file [format "insertion_min%s %s %.4f %s" $suffix $clock $low $low_sink]
        puts $file [format "insertion_max%s %s %.4f %s" $suffix $clock $high $high_sink]
    }
}

output_arcs $file {}
insertion $file {}

# The model holds its delays without the derates of the constraints, so
# the routed block gives them a second time with the derates set to one.
if {$form eq "routed"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    output_arcs $file _underated
    insertion $file _underated
}
close $file
puts "model_check.tcl: $form arcs of $mode at the $corner corner in $table"
