# ---------------------------------------------------------------
# timing_model.tcl : Liberty model of the routed block's ports
# ---------------------------------------------------------------

set mode        $::env(VIEW_MODE)
set model_name  ${design_top}_${mode}_$cell_corner
set model_file  $::env(VIEW_DIR)/$model_name.lib
set cell_lib    $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
set case_dir    [file join [file dirname [info script]] .. tests cases timing_model]
set bad_model   $case_dir/bad_model.lib
set bad_arcs    $case_dir/bad_arcs.lib

# ===============================================================
# Index points
# ===============================================================

# Port transitions in ns. The clock ports take them as related pin
# transitions, the data inputs as constrained pin transitions.
set transitions {0.005 0.015 0.035 0.08 0.25 1.0}

# Loads in pF on each output, outside the block. The chip's timer adds the
# output pin's capacitance to the net, so each output's tables are indexed
# by these loads plus that capacitance.
set loads       {0.0 0.005 0.01 0.02 0.08 0.28}

if {[llength $transitions] != [llength $loads]} {
    error "timing_model.tcl: each update sets one transition and one load, so both lists need the same length"
}

# ===============================================================
# Paths between clocks
# ===============================================================

# The model holds no register path inside the block. Where two clocks
# meet in fully checked paths, the slack of those paths at the mode's own
# uncertainty bounds the edge offset that the chip may leave between their
# ports, so it is measured first.
proc path_ends {side args} {
    find_timing_paths {*}$args -path_delay $side -group_path_count 100000 -endpoint_path_count 1
}

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

proc keep {dictionary_name keys value pick} {
    upvar $dictionary_name dictionary
    if {[dict exists $dictionary {*}$keys]} {
        set value [tcl::mathfunc::$pick $value [dict get $dictionary {*}$keys]]
    }
    dict set dictionary {*}$keys $value
}

set crossings {}
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {[get_name $launch] eq [get_name $capture]} continue
        foreach side {max min} check {setup hold} {
            foreach end [path_ends $side -from $launch -to $capture] {
                if {[$end is_path_delay] || ![$end is_check]} continue
                if {[[$end startpoint] is_top_level_port] || [[$end pin] is_top_level_port]} continue
                keep crossings [list [get_name $launch] [get_name $capture] $check] [ns [$end slack]] min
            }
        }
    }
}

# Offset window of one clock's port edge against the other's, a
# generated clock against its master
set offsets {}
dict for {first seconds} $crossings {
    dict for {second checks} $seconds {
        set first_generated  [[sta::find_clock $first] is_generated]
        set second_generated [[sta::find_clock $second] is_generated]
        if {$first_generated > $second_generated} continue
        if {$first_generated == $second_generated && [string compare $first $second] > 0} continue
        if {![dict exists $crossings $second $first]} continue
        set back [dict get $crossings $second $first]
        if {[dict size $checks] < 2 || [dict size $back] < 2} continue
        set early [expr {-min([dict get $checks setup], [dict get $back hold])}]
        set late  [expr {min([dict get $checks hold], [dict get $back setup])}]
        lappend offsets [format "%s to %s setup %.3f hold %.3f, %s to %s setup %.3f hold %.3f: %s edge from %.3f to %.3f ns after %s" \
            $first $second [dict get $checks setup] [dict get $checks hold] \
            $second $first [dict get $back setup] [dict get $back hold] $second $early $late $first]
    }
}
foreach offset $offsets {
    puts "timing_model.tcl: worst slack $offset"
}

# ===============================================================
# Measuring conditions
# ===============================================================

# Uncertainty belongs to whoever times the block, so the arcs leave it out.
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set outputs [all_outputs]

# ===============================================================
# Path classes at the mode's own budgets
# ===============================================================

# Each data port is classed by the paths that sign-off times from or to
# it. A check in a clock gets arcs against that clock. A path bounded by
# set_max_delay, and any combinational path to an output, has no form in
# Liberty and is only listed.
proc clock_edge_name {edge} {
    expr {[$edge transition] eq "^" ? "rise" : "fall"}
}

# Launch clock and edge of a path, from its start point's tag
proc launch_of {end} {
    set tag [[[$end path] start_path] tag]
    if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } $tag -> clock mark]} {
        error "timing_model.tcl: no launch clock in the path tag '$tag'"
    }
    list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

set input_checks   {}
set input_clock    {}
set output_launch  {}
set output_clock   {}
set notes          {}

foreach port $data_inputs {
    set name [get_full_name $port]
    set bound {}
    foreach side {max min} check {setup hold} {
        foreach end [path_ends $side -from $port] {
            if {[$end is_path_delay]} {
                set slack [ns [$end slack]]
                if {$bound eq {} || $slack < [lindex $bound 0]} {
                    set start [ns [[[$end path] start_path] arrival]]
                    set bound [list $slack [expr {[ns [$end data_arrival_time]] - $start}]]
                }
            } elseif {[$end is_output_delay]} {
                lappend notes [list $name "combinational path to [get_full_name [$end pin]], which the model does not hold"]
            } elseif {[$end is_check]} {
                set key [list [get_name [$end target_clk]] [clock_edge_name [$end target_clk_edge]]]
                dict set input_checks $name $check $key 1
                set capture [get_name [$end target_clk]]
                if {[dict exists $input_clock $name] && [dict get $input_clock $name] ne $capture} {
                    error "timing_model.tcl: $name is captured by [dict get $input_clock $name] and $capture"
                }
                dict set input_clock $name $capture
            }
        }
    }
    if {$bound ne {}} {
        lassign $bound slack delay
        lappend notes [list $name [format "set_max_delay bound, which Liberty cannot carry: %.3f ns from the port, slack %.3f ns at the mode's budgets" $delay $slack]]
    }
}

foreach port $outputs {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach end [path_ends $side -to $port] {
            if {[$end is_path_delay]} {
                lappend notes [list $name [format "set_max_delay %.3f ns in the constraints, no Liberty form" [ns [$end data_required_time]]]]
            } elseif {[$end is_output_delay]} {
                dict set output_launch $name [launch_of $end] 1
                dict set output_clock $name [get_name [$end target_clk]]
            }
        }
    }
}

# Ports without any path, and why
foreach port [concat $data_inputs $outputs] {
    set name [get_full_name $port]
    if {[dict exists $input_checks $name] || [dict exists $output_launch $name]} continue
    if {[lsearch -exact -index 0 $notes $name] >= 0} continue
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend notes [list $name "held at $value by case analysis in $mode"]
    } else {
        lappend notes [list $name "no timed path in $mode"]
    }
}

# The budgets are replaced by zero delays. An input is launched by the
# clock that captures it, so that its checks count from that clock's own
# edge (scan_in[0] has a clk_mem budget and a clk_cfg register). Without
# the reference pin each delay counts from the clock edge at its port.
dict for {name clock} $input_clock {
    set_input_delay 0 -clock $clock [get_ports $name]
}
dict for {name clock} $output_clock {
    set_output_delay 0 -clock $clock [get_ports $name]
}

# ===============================================================
# Port capacitance
# ===============================================================

set scene [sta::cmd_scene]
set_load 0 $outputs
set capacitance {}
foreach port [concat [all_inputs] $outputs] {
    dict set capacitance [get_full_name $port] \
        [sta::capacitance_sta_ui [[get_nets -of_objects $port] capacitance $scene max]]
}

# ===============================================================
# Sweep
# ===============================================================

# One update per pair of index points: the clock transition, and the
# data transition together with the output load.
set clock_port_list [get_ports [dict keys $clock_ports]]
set insertion {}
set inverted  {}
set setup     {}
set hold      {}
set late      {}
set early     {}
set late_slew  {}
set early_slew {}

# Minimum and maximum latency over every sink of a clock, as {pair side}
# with the value and the sink. The clock tree paths are positive unate, so
# they take the pairs rise to rise and fall to fall. The sinks that take
# the clock inverted are kept for the model's comment.
proc clock_latency {clock} {
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 6}
    set found {}
    set pair {}
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set pair [list $from $to]
            set side min
        } elseif {$pair ne {} && [regexp {^\s*(-?[\d.]+)\s+network latency (\S+)} $line -> value sink]} {
            # The minimum stands first in each block, the maximum second.
            dict set found [list $pair $side] [list $value $sink]
            set side max
        }
    }
    foreach edge {rise fall} {
        foreach side {min max} {
            if {![dict exists $found [list [list $edge $edge] $side]]} {
                error "timing_model.tcl: no $edge to $edge $side latency of $clock in\n$text"
            }
        }
    }
    return $found
}

set count   [llength $transitions]
set started [clock seconds]
for {set clock_index 0} {$clock_index < $count} {incr clock_index} {
    set clock_transition [lindex $transitions $clock_index]
    set_input_transition $clock_transition $clock_port_list

    for {set data_index 0} {$data_index < $count} {incr data_index} {
        set_input_transition [lindex $transitions $data_index] $data_inputs
        set_load [lindex $loads $data_index] $outputs

        if {$data_index == 0} {
            foreach clock [all_clocks] {
                set name [get_name $clock]
                dict for {key latency} [clock_latency $clock] {
                    lassign $key pair side
                    lassign $pair from to
                    if {$from eq $to} {
                        dict set insertion $name $from $side $clock_index [lindex $latency 0]
                    } elseif {$clock_index == 0} {
                        dict set inverted $name $pair $side $latency
                    }
                }
            }
        }

        # Setup counts back from the capturing edge and hold forward from
        # it, with the input switching at the launching edge.
        dict for {name checks} $input_checks {
            foreach rf {rise fall} {
                foreach end [path_ends max -${rf}_from [get_ports $name]] {
                    if {[$end is_path_delay] || ![$end is_check]} continue
                    set key [list [get_name [$end target_clk]] [clock_edge_name [$end target_clk_edge]]]
                    set start [ns [[[$end path] start_path] arrival]]
                    set value [expr {[ns [$end target_clk_time]] - [ns [$end slack]] - $start}]
                    keep setup [list $name $key $rf $clock_index $data_index] $value max
                }
                foreach end [path_ends min -${rf}_from [get_ports $name]] {
                    if {[$end is_path_delay] || ![$end is_check]} continue
                    set key [list [get_name [$end target_clk]] [clock_edge_name [$end target_clk_edge]]]
                    set start [ns [[[$end path] start_path] arrival]]
                    set value [expr {$start - [ns [$end slack]] - [ns [$end target_clk_time]]}]
                    keep hold [list $name $key $rf $clock_index $data_index] $value max
                }
            }
        }

        # Clock to output counts from the launching edge at the clock port.
        dict for {name launches} $output_launch {
            set pin [sta::get_port_pin [get_ports $name]]
            foreach rf {rise fall} {
                foreach side {max min} group {late early} pick {max min} {
                    foreach end [path_ends $side -${rf}_to [get_ports $name]] {
                        if {[$end is_path_delay] || ![$end is_output_delay]} continue
                        lassign [launch_of $end] clock edge
                        set waveform [[sta::find_clock $clock] waveform]
                        set edge_time [ns [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
                        set value [expr {[ns [$end data_arrival_time]] - $edge_time}]
                        keep $group [list $name [list $clock $edge] $rf $clock_index $data_index] $value $pick
                    }
                    keep ${group}_slew [list $name $rf $data_index] [ns [sta::Pin_slew $pin $rf $side]] $pick
                }
            }
        }
    }
}
set sweep_seconds [expr {[clock seconds] - $started}]
puts "timing_model.tcl: [expr {$count * $count}] updates in $sweep_seconds s"

# ===============================================================
# Library header
# ===============================================================

# Thresholds and nominal conditions are those of the cell library that
# the block was timed with.
set file [open $cell_lib]
set cell_text [read $file 20000]
close $file
set header_attributes {
    input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall
    slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
    slew_upper_threshold_pct_fall slew_derate_from_library nom_process nom_temperature nom_voltage
}
set header {}
foreach attribute $header_attributes {
    if {![regexp "\\m$attribute\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $cell_text -> value]} {
        error "timing_model.tcl: no $attribute in $cell_lib"
    }
    dict set header $attribute $value
}

proc number_list {values} {
    string cat \" [join [lmap value $values {format %.5f $value}] ,] \"
}

proc table_lines {indent rows} {
    set lines {}
    foreach row $rows {
        lappend lines [number_list $row]
    }
    set separator ", \\\n$indent        "
    string cat "${indent}values([join $lines $separator]);"
}

# Rows by clock transition, columns by data transition or load
proc grid_rows {data keys count} {
    set rows {}
    for {set row 0} {$row < $count} {incr row} {
        set values {}
        for {set column 0} {$column < $count} {incr column} {
            if {![dict exists $data {*}$keys $row $column]} {
                return {}
            }
            lappend values [dict get $data {*}$keys $row $column]
        }
        lappend rows $values
    }
    return $rows
}

set lines {}
lappend lines "library ($model_name) {"
lappend lines "  comment : \"Port timing of $design_top in $mode at $cell_corner, from the routed layout with the mode's derates\";"
lappend lines "  delay_model : table_lookup;"
lappend lines "  time_unit : \"1ns\";"
lappend lines "  voltage_unit : \"1V\";"
lappend lines "  current_unit : \"1uA\";"
lappend lines "  pulling_resistance_unit : \"1kohm\";"
lappend lines "  leakage_power_unit : \"1pW\";"
lappend lines "  capacitive_load_unit (1,pF);"
lappend lines ""
foreach attribute $header_attributes {
    lappend lines "  $attribute : [dict get $header $attribute];"
}
lappend lines ""
lappend lines "  voltage_map (VDD, [dict get $header nom_voltage]);"
lappend lines "  voltage_map (VSS, 0.0);"
lappend lines ""
lappend lines "  lu_table_template (clock_tree) {"
lappend lines "    variable_1 : input_net_transition;"
lappend lines "    index_1 ([number_list $transitions]);"
lappend lines "  }"
lappend lines "  lu_table_template (check) {"
lappend lines "    variable_1 : related_pin_transition;"
lappend lines "    variable_2 : constrained_pin_transition;"
lappend lines "    index_1 ([number_list $transitions]);"
lappend lines "    index_2 ([number_list $transitions]);"
lappend lines "  }"
lappend lines "  lu_table_template (delay) {"
lappend lines "    variable_1 : input_net_transition;"
lappend lines "    variable_2 : total_output_net_capacitance;"
lappend lines "    index_1 ([number_list $transitions]);"
lappend lines "    index_2 ([number_list $loads]);"
lappend lines "  }"
lappend lines "  lu_table_template (transition) {"
lappend lines "    variable_1 : total_output_net_capacitance;"
lappend lines "    index_1 ([number_list $loads]);"
lappend lines "  }"
lappend lines ""

# ===============================================================
# Cell
# ===============================================================

# The area is that of the L outline.
set block  [ord::get_db_block]
set units  [$block getDefUnits]
set points [[$block getDieAreaPolygon] getPoints]
set twice  0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x1 y1
    lassign $next x2 y2
    set twice [expr {$twice + $x1 * $y2 - $x2 * $y1}]
}
set area [expr {abs($twice) / 2.0 / $units / $units}]

lappend lines "  cell ($design_top) {"
lappend lines [format "    area : %.3f;" $area]
lappend lines "    is_macro_cell : true;"
lappend lines "    dont_touch : true;"
lappend lines "    dont_use : true;"
lappend lines "    interface_timing : true;"
lappend lines ""
lappend lines "    /* Every delay and check holds the mode's derates, so the chip"
lappend lines "       times this cell with its own derates set to 1.0. In each output"
lappend lines "       arc the group with an sdf_cond holds the early times. */"
if {[llength $offsets]} {
    lappend lines ""
    lappend lines "    /* The model holds no path between clocks. Worst slack of the block's"
    lappend lines "       register paths between clocks at the mode's uncertainty, and the"
    lappend lines "       port edge offset that they allow:"
    foreach offset $offsets {
        lappend lines "         $offset"
    }
    lappend lines "     */"
}
if {[dict size $inverted]} {
    lappend lines ""
    lappend lines "    /* Sinks that take the clock inverted, which the clock tree paths"
    lappend lines [format "       leave out, at a port transition of %s ns:" [lindex $transitions 0]]
    dict for {clock pairs} $inverted {
        dict for {pair sides} $pairs {
            lassign [dict get $sides min] low low_sink
            lassign [dict get $sides max] high high_sink
            lappend lines [format "         %s %s to %s: %.3f ns at %s to %.3f ns at %s" \
                $clock {*}$pair $low $low_sink $high $high_sink]
        }
    }
    lappend lines "     */"
}
if {[llength $notes]} {
    lappend lines ""
    lappend lines "    /* Port paths that no arc carries in $mode, with figures at zero port"
    lappend lines "       transition:"
    foreach note [lsort -dictionary -index 0 $notes] {
        lappend lines "         [lindex $note 0]: [lindex $note 1]"
    }
    lappend lines "     */"
}
lappend lines ""
lappend lines "    pg_pin (VDD) {"
lappend lines "      pg_type : primary_power;"
lappend lines "      voltage_name : VDD;"
lappend lines "    }"
lappend lines "    pg_pin (VSS) {"
lappend lines "      pg_type : primary_ground;"
lappend lines "      voltage_name : VSS;"
lappend lines "    }"

set edge_word      {rise rising fall falling}
set max_transition [lindex $transitions end]
set arc_count 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] $outputs] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set own_cap   [dict get $capacitance $port]
    lappend lines ""
    lappend lines "    pin (\"$port\") {"
    lappend lines "      direction : $direction;"
    lappend lines [format "      capacitance : %.6f;" $own_cap]
    # An output's limit is its own slew at the largest load, since its
    # max_capacitance is what bounds it.
    set limit $max_transition
    if {[dict exists $late_slew $port]} {
        set last [expr {$count - 1}]
        set limit [expr {max([dict get $late_slew $port rise $last], [dict get $late_slew $port fall $last])}]
    }
    lappend lines [format "      max_transition : %.5f;" $limit]

    # Clock pins with their insertion from the port
    if {[dict exists $clock_ports $port]} {
        set clock [dict get $clock_ports $port]
        lappend lines "      clock : true;"
        foreach side {min max} {
            lappend lines "      timing () {"
            lappend lines "        timing_type : ${side}_clock_tree_path;"
            lappend lines "        timing_sense : positive_unate;"
            foreach edge {rise fall} {
                set values {}
                for {set index 0} {$index < $count} {incr index} {
                    lappend values [dict get $insertion $clock $edge $side $index]
                }
                lappend lines "        cell_$edge (clock_tree) {"
                lappend lines "          values ([number_list $values]);"
                lappend lines "        }"
            }
            lappend lines "      }"
            incr arc_count
        }
    }

    # Setup and hold against each capturing clock and edge
    if {[dict exists $input_checks $port]} {
        foreach check {setup hold} {
            if {![dict exists $input_checks $port $check]} continue
            foreach key [lsort [dict keys [dict get $input_checks $port $check]]] {
                lassign $key clock edge
                set related [lindex [dict filter $clock_ports value $clock] 0]
                set tables {}
                foreach rf {rise fall} {
                    set rows [grid_rows [set $check] [list $port $key $rf] $count]
                    if {[llength $rows]} {
                        lappend tables $rf $rows
                    }
                }
                if {![llength $tables]} {
                    error "timing_model.tcl: no $check figures of $port against $clock at some index point"
                }
                lappend lines "      timing () {"
                lappend lines "        related_pin : \"$related\";"
                lappend lines "        timing_type : ${check}_[dict get $edge_word $edge];"
                foreach {rf rows} $tables {
                    lappend lines "        ${rf}_constraint (check) {"
                    lappend lines [table_lines "          " $rows]
                    lappend lines "        }"
                }
                lappend lines "      }"
                incr arc_count
            }
        }
    }

    # Clock to output, early group first
    if {$direction eq "output"} {
        set index_2 [lmap load $loads {expr {$load + $own_cap}}]
        lappend lines [format "      max_capacitance : %.5f;" [lindex $index_2 end]]
    }
    if {[dict exists $output_launch $port]} {
        foreach key [lsort [dict keys [dict get $output_launch $port]]] {
            lassign $key clock edge
            set related [lindex [dict filter $clock_ports value $clock] 0]
            foreach group {early late} {
                lappend lines "      timing () {"
                lappend lines "        related_pin : \"$related\";"
                lappend lines "        timing_type : [dict get $edge_word $edge]_edge;"
                if {$group eq "early"} {
                    lappend lines "        sdf_cond : \"1'b1\";"
                }
                foreach rf {rise fall} {
                    set rows [grid_rows [set $group] [list $port $key $rf] $count]
                    if {![llength $rows]} {
                        error "timing_model.tcl: no $group $rf delay of $port from $clock at some index point"
                    }
                    lappend lines "        cell_$rf (delay) {"
                    lappend lines "          index_1 ([number_list $transitions]);"
                    lappend lines "          index_2 ([number_list $index_2]);"
                    lappend lines [table_lines "          " $rows]
                    lappend lines "        }"
                    set slews [lmap index [lsort -integer [dict keys [dict get [set ${group}_slew] $port $rf]]] {
                        dict get [set ${group}_slew] $port $rf $index
                    }]
                    lappend lines "        ${rf}_transition (transition) {"
                    lappend lines "          index_1 ([number_list $index_2]);"
                    lappend lines "          values ([number_list $slews]);"
                    lappend lines "        }"
                }
                lappend lines "      }"
            }
            incr arc_count
        }
    }
    lappend lines "    }"
}
lappend lines "  }"
lappend lines "}"

set file [open $model_file w]
puts $file [join $lines "\n"]
close $file
puts "timing_model.tcl: $model_file holds $arc_count arcs on [dict size $capacitance] ports"
foreach note [lsort -dictionary -index 0 $notes] {
    puts "timing_model.tcl: not carried: [lindex $note 0]: [lindex $note 1]"
}

# ===============================================================
# Read check
# ===============================================================

# The model must read with no message, and the timer must hold every
# arc that the file declares, since an unknown timing type is dropped
# without one. Each check is first held to a case with known faults.

# {library cell from to role} of each timing group in the file's text
proc declared_arcs {path} {
    set roles {
        setup_rising setup setup_falling setup hold_rising hold hold_falling hold
        rising_edge {Reg Clk to Q} falling_edge {Reg Clk to Q}
        min_clock_tree_path {min clock tree path} max_clock_tree_path {max clock tree path}
    }
    set file [open $path]
    set text [read $file]
    close $file
    set arcs {}
    set group {}
    foreach line [concat [split $text \n] [list "pin (end)"]] {
        if {[regexp {^\s*(?:pin|timing)\s*\(} $line] && $group ne {}} {
            lassign $group related type
            set role [expr {[dict exists $roles $type] ? [dict get $roles $type] : "unknown $type"}]
            dict incr arcs [list $library $cell $related $pin $role]
            set group {}
        }
        if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} continue
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {[regexp {^\s*timing\s*\(} $line]} {
            set group [list $pin combinational]
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
            lset group 0 $related
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            lset group 1 $type
        }
    }
    return $arcs
}

# Arcs declared in the file that the timer does not hold, or holds in
# another number
proc lost_arcs {path} {
    set declared [declared_arcs $path]
    set held {}
    foreach library_name [lsort -unique [lmap key [dict keys $declared] {lindex $key 0}]] {
        set library [sta::find_liberty $library_name]
        if {$library eq "NULL"} {
            return [list "library $library_name was not read"]
        }
        foreach cell [$library find_liberty_cells_matching * 0 0] {
            foreach arc_set [$cell timing_arc_sets] {
                dict incr held [list $library_name [$cell name] [[$arc_set from] name] [[$arc_set to] name] [$arc_set role]]
            }
        }
    }
    set lost {}
    dict for {arc count} $declared {
        set found [expr {[dict exists $held $arc] ? [dict get $held $arc] : 0}]
        if {$found != $count} {
            lappend lost "[lrange $arc 2 end]: $count declared, $found read"
        }
    }
    return $lost
}

# Messages of the reader, and arcs that it lost. Some messages come out
# only once the cells are read for arcs and the timing is updated, so
# both happen before the output is taken.
proc read_check {path} {
    with_output_to_variable text {
        set failed [catch {read_liberty $path} message]
        set lost [lost_arcs $path]
        report_worst_slack -max
    }
    # The update repeats the design's own warnings, so only the lines
    # that name the file count.
    set messages {}
    foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line] && [string first [file tail $path] $line] >= 0} {
            lappend messages $line
        }
    }
    if {$failed} {
        lappend messages $message
    }
    list $messages $lost
}

lassign [read_check $bad_model] messages lost
if {![llength $messages]} {
    error "timing_model.tcl: the read check passed $bad_model, which the reader warns about"
}
lassign [read_check $bad_arcs] messages lost
if {![llength $lost]} {
    error "timing_model.tcl: the arc check passed $bad_arcs, which loses an arc"
}

lassign [read_check $model_file] messages lost
if {[llength $messages]} {
    error "timing_model.tcl: $model_file does not read clean:\n[join $messages \n]"
}
if {[llength $lost]} {
    error "timing_model.tcl: the timer does not hold every arc of $model_file:\n[join $lost \n]"
}
set held_count [tcl::mathop::+ {*}[dict values [declared_arcs $model_file]]]
puts "timing_model.tcl: $model_file reads with no message, and the timer holds its $held_count timing groups"
