# ---------------------------------------------------------------
# settings.tcl : floorplan, grid and placement settings
# ---------------------------------------------------------------

set design_top             ogallala_pbm

# ===============================================================
# Outline
# ===============================================================

# The die is an L with the north-east quarter cut out, the 2,840 x 1,893 um
# box that 62% utilization gives.
set die_outline            {0 0  2840 0  2840 946.5  1420 946.5  1420 1893  0 1893}
set notch_box              {1420 946.5 2840 1893}

# Core edges lie on whole sites (0.48 um) and rows (3.78 um).
set core_outline           {10.08 11.34  2829.60 11.34  2829.60 941.22  1410.24 941.22  1410.24 1882.44  10.08 1882.44}
set core_site              CoreSite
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
# gap is 128.5 um, since it carries the scheduler's signals down to the two
# southern pairs. The east pair ends just short of a 7.2 um global-route cell
# edge, since the corner cell that it cut into had a third of its vertical
# tracks blocked and stayed one track over.
set bank_columns_x         {30.24 943.20}
set bank_column_counts     {6 2}
set bank_y0                11.34
set bank_pin_channels      {100.0 80.0}
set bank_back_gap          10.0

# Descriptor SRAM on the north edge, pins facing south.
set descriptor_place       {360.00 1809.72 R0}

# Rate FIFOs in two facing pairs at the east edge, carrier a to the south.
set fifo_x                 2116.32
set fifo_pair_y            {20.16 536.76}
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
# placement
set lane_mouth_box         {1740.0 420.0 1800.0 530.0}
set place_seed             1

# Planned trees of the clk_mem reset and scan_en, one buffer per bank
# channel and per tile of the other regions
set tree_buffer_cell       sg13g2_buf_16
set tree_tile              400.0
set port_buffer_cell       sg13g2_buf_8

# Units held to their floorplan regions (name, boxes in um, instance name patterns).
# Each bank's own logic is held to its pin channel by the steering script. The
# bus units stand west of the notch, by their pins. The lower east reaches
# west over the east bank pair, where its builders take the lane data.
set unit_regions {
    {upper_west    {{10.08 1489.38 814.72 1882.44} {814.72 484.02 1200.00 1882.44}
                    {1200.00 1250.00 1410.24 1882.44} {1200.00 484.02 1390.00 941.22}}
                   {{^u_ingest\.} {^u_playback\.} {^u_descriptors\.} {^g_stream\[\d\]\.u_vc_table\.}
                    {^u_block_pool\.} {^g_stream\[\d\]\.u_reader\.} {^u_scheduler\.} {^u_rsync_mem\.}}}
    {lane_select   {{1740.00 130.00 1890.00 700.00}}
                   {{^u_crossbar\.}}}
    {inner_corner  {{1200.00 941.22 1410.24 1250.00}}
                   {{^u_registers\.} {^u_bridge\.} {^u_rsync_cfg\.}}}
    {lower_east    {{1890.00 11.34 2829.60 941.22} {1390.00 484.02 1740.00 941.22}
                    {1740.00 700.00 1890.00 941.22} {1740.00 11.34 1890.00 130.00}}
                   {{^g_stream\[\d\]\.u_builder\.} {^g_stream\[\d\]\.u_rate_fifo\.} {^g_stream\[\d\]\.u_output\.}
                    {^u_clock_mux_[ab]\.} {^u_rsync_(hr|lr|car_[ab])\.}}}
}

# ===============================================================
# Routing
# ===============================================================

# Global-route capacity taken off each layer. The bank pin channels overflow
# at 0.65 and 0.50 on Metal2 and Metal3. Metal3 keeps 0.25, because at 0.30
# single gcells at macro corners stayed one track over after the route's
# repair, while the detailed router closed such gcells without a violation.
set route_layer_adjustments {Metal2 0.30  Metal3 0.25  Metal4 0.15  Metal5 0.15}
