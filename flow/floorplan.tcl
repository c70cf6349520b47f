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

# The settings snap the core to whole sites and rows of this size.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
if {[ord::dbu_to_microns [$site getWidth]] != $site_width || [ord::dbu_to_microns [$site getHeight]] != $row_height} {
    error "site $core_site is not $site_width x $row_height um, the grid that the settings snap the core to"
}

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
