# ---------------------------------------------------------------
# settings.tcl : floorplan, grid and placement settings
# ---------------------------------------------------------------

set design_top             ogallala_pbm

# ===============================================================
# Outline
# ===============================================================

# The die is an L with the north-east quarter of its 3:2 box cut out. The
# box is set here alone, and every place in the floorplan follows from it,
# from the site grid and from the macros.
set outline_width          2805.0
set outline_height         1870.0
set notch_x                [expr {$outline_width / 2}]
set notch_y                [expr {$outline_height / 2}]
set die_outline            [list 0 0  $outline_width 0  $outline_width $notch_y  $notch_x $notch_y \
                                $notch_x $outline_height  0 $outline_height]
set notch_box              [list $notch_x $notch_y $outline_width $outline_height]

# A length in whole steps of a pitch, rounded down or up, to two decimals.
proc on_grid {length pitch direction} {
    set steps [expr {$length / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.2f [expr {$steps * $pitch}]]
}

# Core edges lie on whole sites (0.48 um) and rows (3.78 um), at least
# core_margin inside the die's outer edges. On the notch's west side the
# core takes the site just within core_margin of the notch, and under the
# notch it ends on the last row notch_margin below it.
set core_site              CoreSite
set site_width             0.48
set row_height             3.78
set core_margin            10.0
set notch_margin           5.0
set core_west              [on_grid $core_margin $site_width up]
set core_south             [on_grid $core_margin $row_height up]
set core_east              [on_grid [expr {$outline_width - $core_margin}] $site_width down]
set core_north             [on_grid [expr {$outline_height - $core_margin}] $row_height down]
set core_notch_x           [on_grid [expr {$notch_x - $core_margin}] $site_width up]
set core_notch_y           [on_grid [expr {$notch_y - $notch_margin}] $row_height down]
set core_outline           [list $core_west $core_south  $core_east $core_south  $core_east $core_notch_y \
                                $core_notch_x $core_notch_y  $core_notch_x $core_north  $core_west $core_north]
set track_pitch_x          0.48
set track_pitch_y          0.42
set signal_layers          Metal2-Metal5
set clock_layers           Metal2-Metal5

# ===============================================================
# Macros
# ===============================================================

set bank_master            RM_IHPSG13_1P_512x64_c2_bm_bist
set descriptor_master      RM_IHPSG13_1P_64x64_c2_bm_bist
set fifo_master            RM_IHPSG13_2P_256x32_c2_bm_bist

# Bank array: three facing pairs in the west column, which rises into the
# upper arm, and one pair in the east column under the notch, each pair
# facing across its pin channel. The array stands on the core's south edge
# with 10 um back-to-back gaps. The west channels are wider, since both the
# read data and the scheduler's signals pass their east ends. The column
# gap is 128.48 um, since it carries the scheduler's signals down to the two
# southern pairs. The east pair ends just short of a 7.2 um global-route cell
# edge, since the corner cell that it cut into had a third of its vertical
# tracks blocked and stayed one track over.
set bank_column_x          30.24
set bank_column_gap        128.48
set bank_column_counts     {6 2}
set bank_y0                $core_south
set bank_pin_channels      {100.0 80.0}
set bank_back_gap          10.0

# Descriptor SRAM on the north edge, pins facing south, its top edge
# descriptor_top_gap under the core's north edge.
set descriptor_x           360.00
set descriptor_top_gap     8.36

# Rate FIFOs in two facing pairs at the east edge, carrier a to the south.
# The column's east edge stands a halo or a little more inside the core. The
# southern pair starts at fifo_south_y, and the northern pair stands on the
# last row that keeps its top a halo under the core's notch edge.
set fifo_south_y           20.16
set fifo_pin_channel       120.0

set macro_halo             10.0
set row_min_width          20.0

# Repeaters of the west column's read data, in the column gap
set rdata_repeater_cell    sg13g2_buf_8

# ===============================================================
# Pins
# ===============================================================

set pin_layer_vertical     Metal2
set pin_layer_horizontal   Metal3
set pin_pitch              2.0
set notch_pin_pitch        2.5
set pin_width              0.20
set pin_length             0.72

# clk_mem enters on the west edge just above the west bank column, which
# stands at the same height on every outline.
set clock_entry_y          1500.0

# ===============================================================
# Power grid
# ===============================================================

# Metal5 straps run midway between two rails, at a pitch of 32 rows.
set rail_width             0.44
set metal5_strap_width     1.2
set metal5_strap_pitch     120.96
set metal5_strap_offset    32.13
set top_strap_width        4.0
set top_strap_pitch        100.0
set top_strap_offset       25.0
set macro_strap_width      2.0
set macro_strap_pitch      30.0
set macro_strap_offset     10.0
set macro_grid_halo        5.0

# ===============================================================
# Placement
# ===============================================================

# Clock gates and the bus holder stay where the RTL puts them, and dfrbp_2 is barred as in the platform.
set layout_dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# The global target sits below the 62% of the outline. The placer raises it
# in the lower east region, whose units fill more of their rows.
set place_density          0.50
set region_density_limit   0.72
set crossbar_padding_sites 2

# Mouth at the east bank pair's north-east corner, where the read data that
# cross the pair turn north beside the lane select, kept free in global
# placement. It runs east from the lane select's west edge. With the gated
# netlist a 60 x 110 um mouth left one Metal2 cell a track over just east of
# it, and a 90 um wide one left one just below it.
set lane_mouth_width       90.0
set lane_mouth_span        {370.0 540.0}
set place_seed             1

# Planned trees of the clk_mem reset and scan_en, one buffer per bank
# channel and per tile of the other regions
set tree_buffer_cell       sg13g2_buf_16
set tree_tile              400.0
set port_buffer_cell       sg13g2_buf_8

# Units held to their floorplan regions (name, boxes in um, instance name
# patterns), from the placed bank columns, each given as its box. Each bank's
# own logic is held to its pin channel by the steering script. The bus units
# stand in the inner corner west of the notch, by their pins. The lower east
# reaches west over the east bank pair, where its builders take the lane
# data, and the lane select stands beside that pair's east end.
set inner_corner_size      {220.0 303.5}
set lower_east_reach       30.0
set lane_select_gap        12.32
set lane_select_width      150.0
set lane_select_span       {130.0 700.0}

proc floorplan_regions {west_column east_column} {
    global core_west core_south core_east core_north core_notch_x core_notch_y notch_x notch_y macro_halo
    global inner_corner_size lower_east_reach lane_select_gap lane_select_width lane_select_span
    set west_edge   [lindex $west_column 2]
    set west_clear  [expr {[lindex $west_column 3] + $macro_halo}]
    set east_clear  [expr {[lindex $east_column 3] + $macro_halo}]
    set corner_x    [expr {$notch_x - [lindex $inner_corner_size 0]}]
    set corner_y    [expr {$notch_y + [lindex $inner_corner_size 1]}]
    set reach_x     [expr {$notch_x - $lower_east_reach}]
    set lane_x0     [expr {[lindex $east_column 2] + $lane_select_gap}]
    set lane_x1     [expr {$lane_x0 + $lane_select_width}]
    lassign $lane_select_span lane_y0 lane_y1
    return [list \
        [list upper_west [list [list $core_west $west_clear $west_edge $core_north] \
                               [list $west_edge $east_clear $corner_x $core_north] \
                               [list $corner_x $corner_y $core_notch_x $core_north] \
                               [list $corner_x $east_clear $reach_x $core_notch_y]] \
                         {{^u_ingest\.} {^u_playback\.} {^u_descriptors\.} {^g_stream\[\d\]\.u_vc_table\.}
                          {^u_block_pool\.} {^g_stream\[\d\]\.u_reader\.} {^u_scheduler\.} {^u_rsync_mem\.}}] \
        [list lane_select [list [list $lane_x0 $lane_y0 $lane_x1 $lane_y1]] \
                          {{^u_crossbar\.}}] \
        [list inner_corner [list [list $corner_x $core_notch_y $core_notch_x $corner_y]] \
                           {{^u_registers\.} {^u_bridge\.} {^u_rsync_cfg\.}}] \
        [list lower_east [list [list $lane_x1 $core_south $core_east $core_notch_y] \
                               [list $reach_x $east_clear $lane_x0 $core_notch_y] \
                               [list $lane_x0 $lane_y1 $lane_x1 $core_notch_y] \
                               [list $lane_x0 $core_south $lane_x1 $lane_y0]] \
                         {{^g_stream\[\d\]\.u_builder\.} {^g_stream\[\d\]\.u_rate_fifo\.} {^g_stream\[\d\]\.u_output\.}
                          {^u_clock_mux_[ab]\.} {^u_rsync_(hr|lr|car_[ab])\.}}]]
}

# ===============================================================
# Spare cells
# ===============================================================

# One cluster of kit cells on a staggered grid of spare_pitch, so that every
# row position lies within spare_reach (width plus height) of a cluster. The
# mix gives each cluster the gates of the block's enables, state machines
# and counters (Ogallala-PBM Block Specification, section Spare cells). An
# entry is function, master, count, the inputs tied high and the inputs
# left untied (the flop's clock, which joins the nearest register's clock
# net); every other input is tied low, with at most spare_tie_loads inputs
# on one tie.
set spare_pitch            200.0
set spare_reach            200.0
set spare_phases           4
set spare_row_margin       20.0
set spare_tie_loads        8
set spare_lane_clearance   100.0
# The second copies of the plain gates were dropped to keep utilization
# within half a point of 62% (run 051).
set spare_mix {
    {nand2 sg13g2_nand2_1   1 {}}
    {nor2  sg13g2_nor2_1    1 {}}
    {and2  sg13g2_and2_1    1 {}}
    {inv   sg13g2_inv_1     1 {}}
    {buf   sg13g2_buf_4     1 {}}
    {aoi21 sg13g2_a21oi_1   1 {}}
    {oai21 sg13g2_o21ai_1   1 {}}
    {mux2  sg13g2_mux2_1    1 {}}
    {xor2  sg13g2_xor2_1    1 {}}
    {dff   sg13g2_dfrbpq_1  1 {RESET_B} {CLK}}
    {icg   sg13g2_slgcp_1   1 {}}
    {diode sg13g2_antennanp 2 {}}
}

# ===============================================================
# Routing
# ===============================================================

# Global-route capacity taken off each layer. The bank pin channels overflow
# at 0.65 and 0.50 on Metal2 and Metal3. Metal3 keeps 0.25, because at 0.30
# single gcells at macro corners stayed one track over after the route's
# repair, while the detailed router closed such gcells without a violation.
set route_layer_adjustments {Metal2 0.30  Metal3 0.25  Metal4 0.15  Metal5 0.15}
