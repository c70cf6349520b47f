# ---------------------------------------------------------------
# rc.tcl : wire and via parasitics of the estimates
# ---------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform's estimate gives the vias 2 ohm, a tenth of the technology
# LEF's values, which sign-off extracts with. The LEF's values are put back
# on every cut layer, so that estimates and the final extraction agree.
set tech [ord::get_db_tech]
set lef_layer {}
set cut_count 0
set lef [open $platform_dir/lef/sg13g2_tech.lef]
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> lef_layer]} {
        continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
        set lef_layer {}
    }
    if {$lef_layer ne {} && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set layer [$tech findLayer $lef_layer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            $layer setResistance $ohms
            incr cut_count
        }
    }
}
close $lef
if {!$cut_count} {
    error "rc.tcl: no cut resistance in the technology LEF"
}

# ===============================================================
# Extraction at the sign-off corners
# ===============================================================

# The kit's rules hold one nominal model. Sign-off reads 1.12 times its
# capacitance at the slow corner and 0.88 times at the fast one, by the
# SPEF's capacitance unit, and keeps the resistance nominal. The corner
# files are made the same way from the nominal one, as PREFIX_slow.spef and
# PREFIX_fast.spef beside PREFIX.spef, and each is read into its scene.
proc extract_corners {prefix} {
    if {![info exists ::rc_corner_defined]} {
        define_process_corner -ext_model_index 0 nominal
        set ::rc_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set nominal_spef $prefix.spef
    write_spef $nominal_spef

    foreach {scene scale} {slow 1.12 fast 0.88} {
        set corner_spef ${prefix}_$scene.spef
        set in  [open $nominal_spef]
        set out [open $corner_spef.part w]
        set scaled 0
        while {!$scaled && [gets $in line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $out $line
        }
        if {!$scaled} {
            error "rc.tcl: $nominal_spef has no *C_UNIT 1 PF line"
        }
        fcopy $in $out
        close $in
        close $out
        file rename -force $corner_spef.part $corner_spef
        if {$scene in [lmap scene_object [sta::scenes] {$scene_object name}]} {
            read_spef -corner $scene $corner_spef
        }
    }
}
