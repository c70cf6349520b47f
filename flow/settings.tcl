# ---------------------------------------------------------------
# settings.tcl : floorplan, grid and placement settings
# ---------------------------------------------------------------

set design_top             ogallala_pbm

# ===============================================================
# Outline
# ===============================================================

# The die is an L with the north-east quarter cut out.
set die_outline            {0 0  3000 0  3000 1000  1500 1000  1500 2000  0 2000}
set notch_box              {1500 1000 3000 2000}

# Core edges lie on whole sites (0.48 um) and rows (3.78 um).
set core_outline           {10.08 11.34  2989.92 11.34  2989.92 994.14  1490.40 994.14  1490.40 1988.28  10.08 1988.28}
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

# Bank array: two columns of four, each pair facing across its pin channel.
# The array stands on the core's south edge with 10 um back-to-back gaps.
# The west column's channels are wider, since both its read data and the
# scheduler's signals pass their east ends. The east column keeps 80 um, to
# leave a 53 um neck between bank 7 and the notch.
set bank_columns_x         {30.24 914.88}
set bank_y0                11.34
set bank_pin_channels      {100.0 80.0}
set bank_back_gap          10.0

# Descriptor SRAM on the north edge, pins facing south.
set descriptor_place       {360.00 1915.56 R0}

# Rate FIFOs in two facing pairs at the east edge, carrier a to the south.
set fifo_x                 2277.12
set fifo_pair_y            {20.16 586.08}
set fifo_pin_channel       120.0

set macro_halo             10.0
set row_min_width          20.0

# Neck between bank 7 and the notch, kept free of rows
set neck_box               {1490.40 946.70 1700.00 994.14}

# Repeaters of the west column's read data, in the column gap
set rdata_repeater_cell    sg13g2_buf_8

# ===============================================================
# Pins
# ===============================================================

set pin_layer_vertical     Metal2
set pin_layer_horizontal   Metal3
set pin_pitch              2.0
set notch_pin_pitch        3.0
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
set region_density_limit   0.70
set crossbar_padding_sites 2
set place_seed             1

# Planned trees of the clk_mem reset and scan_en, one buffer per bank
# channel and per tile of the other regions
set tree_buffer_cell       sg13g2_buf_16
set tree_tile              400.0
set port_buffer_cell       sg13g2_buf_8

# Units held to their floorplan regions (name, boxes in um, instance name patterns).
# Each bank's own logic is held to its pin channel by the steering script. The
# bus units stand west of the notch, by their pins, and leave the neck free.
set unit_regions {
    {upper_west    {{10.08 996.7 814.72 1988.28} {814.72 960.0 1150.00 1988.28} {1150.00 1300.0 1490.40 1988.28}}
                   {{^u_ingest\.} {^u_playback\.} {^u_descriptors\.} {^g_stream\[\d\]\.u_vc_table\.}
                    {^u_block_pool\.} {^g_stream\[\d\]\.u_reader\.} {^u_scheduler\.} {^u_rsync_mem\.}}}
    {lane_select   {{1700.00 150.0 1880.00 850.0}}
                   {{^u_crossbar\.}}}
    {inner_corner  {{1150.00 960.0 1490.40 1300.0}}
                   {{^u_registers\.} {^u_bridge\.} {^u_rsync_cfg\.}}}
    {lower_east    {{1880.00 11.34 2989.92 994.14}}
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
