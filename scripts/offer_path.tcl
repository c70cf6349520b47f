# ---------------------------------------------------------------
# offer_path.tcl : slack of the ready flags into reader and builder
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set scene        $::env(CLOCK_CORNER)

# ===============================================================
# Libraries of one corner
# ===============================================================

switch $scene {
    slow    { set cell_corner slow_1p08V_125C ; set macro_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set macro_corner fast_1p32V_m55C }
    default { error "offer_path.tcl: corner '$scene' is neither slow nor fast" }
}

define_corners $scene
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty -corner $scene $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master [list $bank_master $descriptor_master $fifo_master] {
    set lef [lindex [glob -nocomplain $platform_dir/lef/$master.lef $sram_dir/lef/$master.lef] 0]
    set lib [lindex [glob -nocomplain $platform_dir/lib/${master}_$macro_corner.lib \
                         $sram_dir/lib/${master}_$macro_corner.lib] 0]
    if {$lef eq {} || $lib eq {}} {
        error "offer_path.tcl: no LEF or $macro_corner Liberty of $master"
    }
    read_lef $lef
    read_liberty -corner $scene $lib
}

# ===============================================================
# Layout and parasitics
# ===============================================================

read_db $::env(LAYOUT_DB)
set spef $::env(LAYOUT_SPEF)
set ::clock_tree_built [expr {$spef ne "placement"}]
read_sdc $::env(MODE_SDC)
if {[info exists ::env(PLAIN_TIMING_TCL)]} {
    source $::env(PLAIN_TIMING_TCL)
}
source $platform_dir/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock Metal4-Metal5

if {$spef eq "placement"} {
    estimate_parasitics -placement
} elseif {[file isfile $spef]} {
    read_spef -corner $scene $spef
} else {
    error "offer_path.tcl: no parasitics file $spef"
}

# ===============================================================
# Paths from the ready flags
# ===============================================================

# The ready flags are formed from the enable and full count registers of
# each stream's VC table. Their paths end in the reader (choice, state, gate
# enables) and, through the offer, in the builder (header accept, state,
# gate enables). Scan data inputs are left out.
proc worst_path {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set table_file $::env(STAGE_DIR)/offer_path.tsv
file delete -force $table_file
set table [open $table_file.part w]
puts $table "# mode $::env(MODE_NAME) corner $scene parasitics [file tail $spef]"
puts $table [join {stream target check slack_ns startpoint endpoint} "\t"]
set found 0
for {set stream 0} {$stream < 4} {incr stream} {
    set sources {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string match "g_stream\\\[$stream\\\].u_vc_table.enable*" $name]
            || [string match "g_stream\\\[$stream\\\].u_vc_table.full_count*" $name]} {
            lappend sources $cell
        }
    }
    if {[llength $sources] == 0} {
        error "offer_path.tcl: no VC table register in stream $stream"
    }
    foreach target {reader builder} {
        set sinks {}
        foreach pin [get_pins -quiet "g_stream\\\[$stream\\\].u_$target.*/*"] {
            if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {SCD SCE CLK RESET_B}} {
                lappend sinks $pin
            }
        }
        if {[llength $sinks] == 0} {
            error "offer_path.tcl: no $target cell in stream $stream"
        }
        foreach {check delay} {setup max hold min} {
            set result [worst_path $sources $sinks $delay]
            if {[lindex $result 0] ne "-"} {
                incr found
            }
            puts $table [join [concat $stream $target $check $result] "\t"]
        }
    }
}
close $table
file rename -force $table_file.part $table_file
puts "offer_path: $found of 16 checks have a path"
