# ---------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and power grid
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl

# ===============================================================
# Outline, rows and tracks
# ===============================================================

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $core_site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $clock_layers

# ===============================================================
# Macros, pins and scan flops
# ===============================================================

source $flow_dir/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# The neck between bank 7 and the notch carries every wire from the upper west
# to the lower east. Its rows are taken out before the grid is built, so that
# neither cells nor the rails' via stacks to TopMetal1 take tracks there.
set block [ord::get_db_block]
lassign [lmap value $neck_box {ord::microns_to_dbu $value}] neck_x1 neck_y1 neck_x2 neck_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$y1 < $neck_y1 || $y2 > $neck_y2 || $x2 <= $neck_x1 || $x1 >= $neck_x2} {
        continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set min_sites [expr {[ord::microns_to_dbu $row_min_width] / $width}]
    odb::dbRow_destroy $row
    set west_sites [expr {($neck_x1 - $x1) / $width}]
    if {$west_sites >= $min_sites} {
        odb::dbRow_create $block ${name}_west $site $x1 $y1 $orient HORIZONTAL $west_sites $width
    }
    set east_sites [expr {($x2 - $neck_x2) / $width}]
    if {$east_sites >= $min_sites} {
        odb::dbRow_create $block ${name}_east $site [expr {$x2 - $east_sites * $width}] $y1 $orient HORIZONTAL $east_sites $width
    }
}

source $flow_dir/pins.tcl

# The scan swap must run before the grid exists.
if {[file exists $flow_dir/scan_swap.tcl]} {
    source $flow_dir/scan_swap.tcl
}

# ===============================================================
# Power grid
# ===============================================================

source $flow_dir/grid.tcl

global_connect
write_db $::env(STAGE_DIR)/$design_top.odb
write_def $::env(STAGE_DIR)/$design_top.def
