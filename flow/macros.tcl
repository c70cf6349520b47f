# ---------------------------------------------------------------
# macros.tcl : places of the 13 SRAMs, found by master
# ---------------------------------------------------------------

# Instances of one master, ordered by the first index in their names.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            regexp {(\d+)} [$inst getName] -> index
            if {![info exists index]} {
                set index 0
            }
            lappend found [list $index [$inst getName]]
            unset index
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc fix_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "macros: %-38s at %8.2f %8.2f %s" [string map {\\ {}} $name] $x $y $orientation]
}

proc macro_height {master} {
    return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
}

proc macro_width {master} {
    return [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
}

# ===============================================================
# Channel queue banks
# ===============================================================

# Banks fill the west column from the south, and the rest the east one.
# The lower bank of each pair is mirrored (MX) so that its pins face its partner's.
set banks [macros_of $bank_master]
if {[llength $banks] != 8 || [tcl::mathop::+ {*}$bank_column_counts] != 8} {
    error "expected 8 instances of $bank_master in columns of $bank_column_counts, found [llength $banks]"
}
set bank_height [macro_height $bank_master]
set bank_columns_x [list $bank_column_x [expr {$bank_column_x + [macro_width $bank_master] + $bank_column_gap}]]
set west_count [lindex $bank_column_counts 0]
foreach name $banks {
    set index   [lsearch -exact $banks $name]
    set column  [expr {$index < $west_count ? 0 : 1}]
    set slot    [expr {$column ? $index - $west_count : $index}]
    set channel [lindex $bank_pin_channels $column]
    set x [format %.2f [lindex $bank_columns_x $column]]
    set y [expr {$bank_y0 + ($slot / 2) * (2 * $bank_height + $channel + $bank_back_gap) + ($slot % 2) * ($bank_height + $channel)}]
    set orientation [expr {$slot % 2 ? "R0" : "MX"}]
    fix_macro $name $x [format %.2f $y] $orientation
}

# ===============================================================
# Descriptor store
# ===============================================================

set descriptors [macros_of $descriptor_master]
if {[llength $descriptors] != 1} {
    error "expected 1 instance of $descriptor_master, found [llength $descriptors]"
}
set descriptor_y [expr {$core_north - $descriptor_top_gap - [macro_height $descriptor_master]}]
fix_macro [lindex $descriptors 0] $descriptor_x [format %.2f $descriptor_y] R0

# ===============================================================
# Rate FIFOs
# ===============================================================

# Streams 0 and 1 (carrier a) form the southern pair, 2 and 3 the northern one.
set fifos [macros_of $fifo_master]
if {[llength $fifos] != 4} {
    error "expected 4 instances of $fifo_master, found [llength $fifos]"
}
set fifo_height [macro_height $fifo_master]
set fifo_x [on_grid [expr {$core_east - $macro_halo - [macro_width $fifo_master]}] $site_width down]
set fifo_north_y [on_grid [expr {$core_notch_y - $macro_halo - 2 * $fifo_height - $fifo_pin_channel}] $row_height down]
set fifo_pair_y [list $fifo_south_y $fifo_north_y]

# A smaller outline brings the column closer to the lane select and the
# northern pair closer to the southern one. The column must keep a halo to
# the lane select, and the gap between the pairs must hold the clock muxes,
# which the clock stage places up to 22 um either side of its middle.
set lane_east [lindex [lsearch -index 0 -inline [floorplan_regions {*}[macro_columns $bank_master]] lane_select] 1 0 2]
if {$fifo_x - $macro_halo < $lane_east} {
    error "the rate FIFO column at x = $fifo_x um keeps no halo to the lane select, which ends at x = $lane_east um"
}
set pair_gap [expr {$fifo_north_y - $fifo_south_y - 2 * $fifo_height - $fifo_pin_channel}]
if {$pair_gap < 2 * $macro_halo + 48.0} {
    error "the rate FIFO pairs stand [format %.2f $pair_gap] um apart, too close for their halos and the clock muxes"
}

foreach name $fifos {
    set index [lsearch -exact $fifos $name]
    set y [expr {[lindex $fifo_pair_y [expr {$index / 2}]] + ($index % 2) * ($fifo_height + $fifo_pin_channel)}]
    set orientation [expr {$index % 2 ? "R0" : "MX"}]
    fix_macro $name $fifo_x [format %.2f $y] $orientation
}
