# ---------------------------------------------------------------
# clock_report.tcl : clock arrival at every sink, one mode and corner
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/cts_procs.tcl

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set scene        $::env(CLOCK_CORNER)

# ===============================================================
# Libraries of one corner
# ===============================================================

# Each corner is timed in a session of its own, as at sign-off. With both
# loaded a generated clock's latency can take the other corner's.
switch $scene {
    slow    { set cell_corner slow_1p08V_125C ; set macro_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set macro_corner fast_1p32V_m55C }
    default { error "clock_report.tcl: corner '$scene' is neither slow nor fast" }
}

define_corners $scene
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty -corner $scene $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib

# The platform's copy of a macro view wins over the kit's, as at sign-off.
foreach master [list $bank_master $descriptor_master $fifo_master] {
    set lef [lindex [glob -nocomplain $platform_dir/lef/$master.lef $sram_dir/lef/$master.lef] 0]
    set lib [lindex [glob -nocomplain $platform_dir/lib/${master}_$macro_corner.lib \
                         $sram_dir/lib/${master}_$macro_corner.lib] 0]
    if {$lef eq {} || $lib eq {}} {
        error "clock_report.tcl: no LEF or $macro_corner Liberty of $master"
    }
    read_lef $lef
    read_liberty -corner $scene $lib
}

# ===============================================================
# Layout and parasitics
# ===============================================================

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Plain table delays, as sign-off reads them
if {[info exists ::env(PLAIN_TIMING_TCL)]} {
    source $::env(PLAIN_TIMING_TCL)
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# The estimate prices the trunks on the layers that the clock stage gives them.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

# A missing SPEF stops the report. The tree stage has none, and is read
# with placement estimates only when LAYOUT_SPEF says so.
set spef $::env(LAYOUT_SPEF)
if {$spef eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement capacitance_unit -"
} else {
    if {![file isfile $spef]} {
        error "clock_report.tcl: no parasitics file $spef"
    }
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $header -> unit]} {
        error "clock_report.tcl: $spef gives no capacitance unit in pF"
    }
    read_spef -corner $scene $spef
    set parasitics "[file tail $spef] capacitance_unit $unit"
}

# ===============================================================
# Sink groups
# ===============================================================

set groups {}
foreach {group mux} {carrier_a u_tmux_car_a.u_mux carrier_b u_tmux_car_b.u_mux} {
    foreach pin [tree_sinks [output_net $mux]] {
        dict set groups [get_full_name $pin] $group
    }
}

# Register clock pins, and the clock pins of the SRAMs. Each pin belongs to
# every clock whose edge reaches it in this mode.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list register $pin]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^[AB]_CLK$} $name]} {
            set pin [get_pins [$inst getName]/$name]
            dict set sinks [get_full_name $pin] [list macro $pin]
        }
    }
}

# ===============================================================
# Arrivals
# ===============================================================

# The table gets its name only once it is whole, so that a run that stops
# half-way leaves no table behind.
set table_file $::env(STAGE_DIR)/arrivals.tsv
file delete -force $table_file
set table [open $table_file.part w]
puts $table "# mode $::env(MODE_NAME) corner $scene parasitics $parasitics"
puts $table [join {scene clock kind group pin latency_ns} "\t"]
dict for {name entry} $sinks {
    lassign $entry kind pin
    set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : [string match u_bridge.* $name] ? "bridge" : "-"}]
    set arrivals [pin_arrivals $pin $scene]
    if {![dict size $arrivals]} {
        puts $table [join [list $scene - $kind $group $name -] "\t"]
    }
    dict for {clock latency} $arrivals {
        puts $table [join [list $scene $clock $kind $group $name $latency] "\t"]
    }
}
close $table
file rename -force $table_file.part $table_file
