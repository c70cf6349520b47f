# ---------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints written out for integration
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/load.tcl

# ===============================================================
# Recorder
# ===============================================================

namespace eval handoff {
    variable recorded_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_input_delay set_output_delay set_load set_driving_cell set_drive
        set_input_transition set_case_analysis set_false_path set_max_delay set_min_delay
        set_multicycle_path set_disable_timing set_clock_groups set_clock_sense set_sense
        set_logic_zero set_logic_one set_timing_derate set_max_transition set_max_capacitance
        set_max_fanout set_min_pulse_width set_data_check group_path set_operating_conditions
    }
    variable exception_commands {
        set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
        set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one
        create_generated_clock
    }

    # Commands that set Tcl state only. Anything else at the top of a
    # constraints file stops the writer, so that no constraint is lost.
    variable plain_commands {set source if switch foreach return error puts}

    variable calls {}
}

# Only calls made straight from a constraints file are written. The
# helper's own calls (the clock propagation inside at_mean_arrival) run
# one level down and are left out.
proc handoff::wrap {name} {
    rename ::$name ::handoff::original_$name
    proc ::$name {args} [format {
        if {[info level] == 1} {
            lappend ::handoff::calls [list %1$s $args]
        }
        uplevel 1 [list ::handoff::original_%1$s {*}$args]
    } $name]
}

proc handoff::unwrap {name} {
    rename ::$name {}
    rename ::handoff::original_$name ::$name
}

# ===============================================================
# Objects as text
# ===============================================================

# A port list that holds every bit of a bus is written as the bus.
proc handoff::port_patterns {ports} {
    set names [lmap port $ports {get_full_name $port}]
    set patterns {}
    set done {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            if {[dict exists $done $base]} {
                continue
            }
            set bus [lmap port [get_ports -quiet "$base\[*\]"] {get_full_name $port}]
            set taken [lsearch -all -inline -glob $names "$base\\\[*\\\]"]
            if {[llength $bus] > 1 && [lsort $bus] eq [lsort $taken]} {
                lappend patterns "$base\[*\]"
                dict set done $base 1
                continue
            }
        }
        lappend patterns $name
    }
    return $patterns
}

# Names in one pair of braces, as write_sdc gives them. Bus brackets and
# the '$' of register names then stay literal.
proc handoff::name_list {names} {
    if {[llength $names] == 1 && [regexp {^[\w./]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} {
            return [list $names]
        }
    }
    return "{[join $names { }]}"
}

proc handoff::object_text {word} {
    if {$word eq {} || [catch {llength $word}]} {
        return [list $word]
    }
    set types {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
            return [list $word]
        }
        dict set types $type 1
    }
    if {[dict size $types] != 1} {
        error "handoff_sdc.tcl: mixed object types [dict keys $types] in one argument"
    }
    switch [dict keys $types] {
        Port        { return "\[get_ports [name_list [port_patterns $word]]\]" }
        Pin         { return "\[get_pins [name_list [lmap item $word {get_full_name $item}]]\]" }
        Instance    { return "\[get_cells [name_list [lmap item $word {get_full_name $item}]]\]" }
        Net         { return "\[get_nets [name_list [lmap item $word {get_full_name $item}]]\]" }
        Clock       { return "\[get_clocks [name_list [lmap item $word {get_name $item}]]\]" }
        LibertyCell {
            set names [lsort -unique [lmap item $word {get_name $item}]]
            return "\[get_lib_cells [name_list [lmap name $names {string cat */ $name}]]\]"
        }
        default     { error "handoff_sdc.tcl: no text for objects of type [dict keys $types]" }
    }
}

proc handoff::command_text {call} {
    lassign $call name arguments
    set words [list $name]
    foreach argument $arguments {
        lappend words [object_text $argument]
    }
    return [join $words " "]
}

# ===============================================================
# Expansion of one file
# ===============================================================

# A paragraph is a run of lines without a blank one. A paragraph of
# comments alone is a heading, held until a command follows it. A
# paragraph whose commands write nothing is dropped with its comments,
# since those explain Tcl state that the output does not keep.
proc handoff::expand {path} {
    variable exception_commands
    variable plain_commands
    variable recorded_commands

    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set outer_script [info script]
    info script $path

    set output {}
    set headings {}
    set paragraph {}
    set paragraph_records 0
    set paragraph_comments 0
    set paragraph_commands 0
    set chunk {}
    set first_line 0
    set banner [regexp {^# -+$} [lindex $lines 0]]
    set stopped 0
    set line_number 0

    foreach line [concat $lines [list {}]] {
        incr line_number
        if {$chunk ne {}} {
            append chunk "\n" $line
        } elseif {[string trim $line] eq {}} {
            if {$banner} {
                set banner 0
            } elseif {$paragraph_records} {
                lappend output {*}$headings [join $paragraph "\n"]
                set headings {}
            } elseif {$paragraph ne {} && $paragraph_commands == 0} {
                # A ruled title replaces one whose section wrote nothing.
                set text [join $paragraph "\n"]
                if {[regexp {^# =+\n} $text]} {
                    set headings [lsearch -all -inline -not -regexp $headings {^# =+\n}]
                }
                lappend headings $text
            }
            set paragraph {}
            set paragraph_records 0
            set paragraph_comments 0
            set paragraph_commands 0
            continue
        } elseif {[string match "#*" [string trim $line]]} {
            if {!$banner} {
                lappend paragraph $line
                incr paragraph_comments
            }
            continue
        } else {
            set chunk $line
            set first_line $line_number
        }
        if {![info complete $chunk]} {
            continue
        }

        set command [lindex [regexp -inline {^\s*(\S+)} $chunk] 1]
        if {$command ni $recorded_commands && $command ni $plain_commands} {
            error "handoff_sdc.tcl: $path:$first_line: '$command' is neither a constraint nor plain Tcl"
        }
        incr paragraph_commands
        set ::handoff::calls {}
        set code [catch {uplevel #0 $chunk} result options]
        set calls $::handoff::calls
        set ::handoff::calls {}
        if {$code == 1} {
            info script $outer_script
            return -options $options "$path:$first_line: $result"
        }

        # The calls of a sourced file are already in its own lines.
        if {$command eq "source"} {
            if {[llength $result] > 0} {
                if {$paragraph ne {}} {
                    lappend output {*}$headings [join $paragraph "\n"]
                    set headings {}
                    set paragraph {}
                }
                lappend output {*}$result
            }
        } elseif {[llength $calls] > 0} {
            foreach call $calls {
                if {[lindex $call 0] in $exception_commands && $paragraph_comments == 0} {
                    error "handoff_sdc.tcl: $path:$first_line: [lindex $call 0] has no reason above it"
                }
                lappend paragraph [command_text $call]
            }
            incr paragraph_records [llength $calls]
        }
        set chunk {}
        if {$code == 2} {
            set stopped 1
            break
        }
    }
    if {$stopped && $paragraph_records} {
        lappend output {*}$headings [join $paragraph "\n"]
    }
    info script $outer_script
    return $output
}

# Files of the constraints folder are written inline. Any other file
# that a constraints file sources (the sign-off helper) is only run.
proc handoff::source_file {args} {
    set path [lindex $args end]
    if {[file normalize [file dirname $path]] eq $::handoff::source_dir} {
        return [handoff::expand $path]
    }
    uplevel #0 [list ::handoff::original_source {*}$args]
    return {}
}

# ===============================================================
# Routed layout
# ===============================================================

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/$design_top.odb
if {[info exists ::env(PLAIN_TIMING_TCL)]} {
    source $::env(PLAIN_TIMING_TCL)
}
source $platform_dir/setRC.tcl

# Sign-off picks each port budget's reference register with the parasitics
# read, and at the slow corner first.
read_spef $layout_dir/${design_top}_slow.spef
set ::clock_tree_built 1

# ===============================================================
# Constraints
# ===============================================================

set mode_sdc [file normalize $::env(MODE_SDC)]
set handoff::source_dir [file dirname $mode_sdc]
set mode [file rootname [file tail $mode_sdc]]

foreach name $handoff::recorded_commands {
    handoff::wrap $name
}
rename ::source ::handoff::original_source
proc ::source {args} {
    handoff::source_file {*}$args
}

set code [catch {handoff::expand $mode_sdc} paragraphs options]

rename ::source {}
rename ::handoff::original_source ::source
foreach name $handoff::recorded_commands {
    handoff::unwrap $name
}
if {$code} {
    return -options $options $paragraphs
}

# The trees are built, so every clock is propagated.
set propagated {}
foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
        lappend propagated [get_name $clock]
    }
}
if {[llength $propagated]} {
    lappend paragraphs "# The clock trees are built, so the clocks are propagated.\nset_propagated_clock \[get_clocks [list $propagated]\]"
}

# ===============================================================
# Hand-off file
# ===============================================================

set handoff_sdc $::env(HANDOFF_SDC)
set name [file tail $handoff_sdc]
set rule [string repeat - 66]
set file [open $handoff_sdc w]
puts $file "# $rule"
puts $file "# $name : $mode constraints of the routed block"
puts $file "# $rule"
puts $file ""
puts $file "# Written by scripts/handoff_sdc.tcl from constraints/$mode.sdc on the"
puts $file "# final layout, with the port budgets' reference pins written out. Edit"
puts $file "# the constraints folder, never this file."
puts $file ""
puts $file "current_design $design_top"
foreach paragraph $paragraphs {
    puts $file ""
    puts $file $paragraph
}
close $file

set exceptions 0
foreach paragraph $paragraphs {
    foreach line [split $paragraph "\n"] {
        if {[lindex [split $line] 0] in $handoff::exception_commands} {
            incr exceptions
        }
    }
}
puts "handoff_sdc.tcl: $handoff_sdc holds $exceptions exceptions, each under its reason"
