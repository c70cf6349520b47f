# ---------------------------------------------------------------
# final.tcl : fill, parasitics and the hand-off layout views
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

read_db $::env(PREVIOUS_DIR)/$design_top.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ===============================================================
# Fill
# ===============================================================

# Decap cells are left out because they break Metal1 spacing (M1.b) next to
# some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ===============================================================
# Parasitics and timing
# ===============================================================

extract_corners $::env(STAGE_DIR)/$design_top
source $flow_dir/report.tcl

# The landing check reads slack from the plain tables, as sign-off does.
if {[info exists ::env(PLAIN_TIMING_TCL)]} {
    source $::env(PLAIN_TIMING_TCL)
}
write_slack_table $report_dir/clock_slack_plain.txt

# ===============================================================
# Hand-off views
# ===============================================================

write_def $::env(STAGE_DIR)/$design_top.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design_top.v
write_sdc $::env(STAGE_DIR)/$design_top.sdc

# Delays of each corner, from its own Liberty and parasitics
foreach scene {slow fast} {
    write_sdf -corner $scene -divider . $::env(STAGE_DIR)/${design_top}_$scene.sdf
}
write_db $::env(STAGE_DIR)/$design_top.odb

# The layout is streamed by KLayout from the kit's cell and SRAM GDS.
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master [list $bank_master $descriptor_master $fifo_master] {
    lappend lef_files [macro_view $master lef $sram_corner]
    set found [glob -nocomplain $platform_dir/gds/$master.gds $sram_dir/gds/$master.gds]
    if {![llength $found]} {
        error "no GDS of $master"
    }
    lappend gds_files [lindex $found 0]
}
exec klayout -zz \
    -rd tech_file=$platform_dir/sg13g2.lyt \
    -rd def_file=$::env(STAGE_DIR)/$design_top.def \
    -rd lef_files=[join $lef_files ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd top_cell=$design_top \
    -rd gds_out=$::env(STAGE_DIR)/$design_top.gds \
    -r $flow_dir/final_gds.py >@ stdout 2>@ stderr
