# ---------------------------------------------------------------
# metal_eco.tcl : checks and hand-off views of the metal-only ECO
# ---------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl

# The layout is the base's final DEF with the pin moves and the new wires
# spliced in. Cells, fill and every other wire are those of the base.
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(POST_SDC_TCL)]} {
    source $::env(POST_SDC_TCL)
}
source $flow_dir/rc.tcl

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ===============================================================
# Layout checks
# ===============================================================

check_placement -verbose
drt::check_drc -output_file $report_dir/route_drc.rpt
check_antennas -report_file $report_dir/antenna.rpt

# ===============================================================
# Parasitics and timing
# ===============================================================

extract_corners $::env(STAGE_DIR)/$design_top
source $flow_dir/report.tcl

if {[info exists ::env(PLAIN_TIMING_TCL)]} {
    source $::env(PLAIN_TIMING_TCL)
}
write_slack_table $report_dir/clock_slack_plain.txt

# ===============================================================
# Hand-off views
# ===============================================================

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_def $::env(STAGE_DIR)/$design_top.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design_top.v
write_sdc $::env(STAGE_DIR)/$design_top.sdc

foreach scene {slow fast} {
    write_sdf -corner $scene -divider . $::env(STAGE_DIR)/${design_top}_$scene.sdf
}
write_db $::env(STAGE_DIR)/$design_top.odb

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
