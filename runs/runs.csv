run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_mm2
001_floorplan,uncommitted,floorplan,,,,,,
002_synth_vc16,uncommitted,synth,-0.63,,,,,1.016
003_synth_vc4,uncommitted,synth,-0.55,,,,,0.757
004_place_no_regions,uncommitted,place,-7.185,-80.446,-0.808,,,
005_place_fenced,uncommitted,place,-26.875,-37798.908,-0.808,,,1.070
006_place_regions_for_gpl,uncommitted,place,-0.352,-0.637,-0.806,,,1.130
006a_corner_blockage_55,uncommitted,place,-0.921,-1.582,-0.806,,,1.145
006b_corner_blockage_0_55,uncommitted,floorplan,,,,,,
007_place_density_050,uncommitted,place,0.502,0.000,-0.806,6879,,1.147
007a_bus_pins_moved,uncommitted,place,-0.310,-2.911,-0.808,6826,,
008_route_adjust_030,uncommitted,place,0.502,0.000,-0.806,1533,,1.147
009_bank_channels,uncommitted,place,0.519,0.000,-0.799,454,,1.146
009a_staggered_columns,uncommitted,place,0.522,0.000,-0.802,476,,
010_rdata_repeaters,uncommitted,place,0.525,0.000,-0.800,41,,1.139
010a_neck_without_rows,uncommitted,place,0.526,0.000,-0.800,1,,
010b_crossbar_padding,uncommitted,place,0.498,0.000,-0.805,2,,
011_scan_floorplan_010,uncommitted,place,-1.177,-117.585,-0.712,22683,,
011a_regions_through_scan,uncommitted,place,-1.134,-98.539,-0.710,2220,,
011b_no_resize_after_scan,uncommitted,place,0.165,0.000,-0.717,538,,1.340
011c_west_channels_100,uncommitted,place,0.009,0.000,-0.716,21,,1.340
011d_east_channels_76,uncommitted,place,-0.006,-0.006,-0.716,68,,1.340
011e_registers_at_pins,uncommitted,place,0.362,0.000,-0.711,10,,1.342
012_baseline_011_scripts,uncommitted,place,-0.221,-0.342,-0.712,46,,1.339
012a_registers_trees_repeater_height,uncommitted,place,-0.030,-0.030,-0.716,20,,1.342
012b_repeaters_locked,uncommitted,place,0.393,0.000,-0.715,59,,1.342
012c_east_channels_76,uncommitted,place,0.393,0.000,-0.715,93,,1.342
012d_seed_2,uncommitted,place,0.393,0.000,-0.713,28,,1.341
012e_test_pins_moved,uncommitted,place,0.261,0.000,-0.714,18,,1.343
013_tree_on_held_registers,7d6b65c,cts,-0.160,-72.012,0.098,,,
014_clean_checkout,3ccfd80,place,0.255,0.000,-0.714,,,1.343
015_notch_pins_grid,uncommitted,route,-1.018,-68.719,0.034,1,116,
015a_notch_pins_spacing,uncommitted,route,-1.019,-68.723,0.034,1,0,
016_scan_branches,uncommitted,cts,-0.161,-72.555,0.098,,,
017_route_setup_repair,uncommitted,route,-0.162,-68.972,-0.092,1,0,
017a_route_setup_hold_repair,uncommitted,route,-0.466,-72.329,0.062,1,0,
017b_final_of_017a,uncommitted,final,-0.146,-54.531,0.068,,0,
018_header_bus_metal3_030,uncommitted,route,,,,1,,
018a_header_bus_route,6a4d8c3,route,-0.144,-52.604,0.091,0,0,1.427
018b_header_bus_final,6a4d8c3,final,-0.122,-43.651,0.056,0,0,1.427
019_scan_hold_eco,6a4d8c3,final,-0.122,-43.651,0.056,0,0,1.427
018c_lower_east_from_1860,uncommitted,route,,,,2,,
020_full_signoff,6a4d8c3,signoff,0.569,0.000,0.041,0,0,1.427
021_clean_checkout,fb792d9,final,0.942,0.000,0.104,0,0,1.427
022_switch_final,2c907a3,final,,,,,,
023_make_signoff,3559f19,signoff,0.569,0.000,0.041,0,0,1.427
024_switch_corners,6a4d8c3,final,,,,,,
025_view_readback,6a4d8c3,views,,,,,,
026_clock_corners,6a4d8c3,final,-0.291,-35.954,0.051,,,1.427
027_outline_62,6baf990,final,0.914,0.000,0.098,0,0,1.434
030_switch_outline_62,6baf990,final,,,,,,
028_signoff_outline_62,6baf990,signoff,0.741,0.000,0.042,0,0,1.434
029_views_outline_62,6baf990,views,,,,,,
031_ci_outline_62,359d62b,final,0.914,0.000,0.098,0,0,1.434
032_release,359d62b,signoff,0.741,0.000,0.042,0,0,1.434
033_port_models,65f258f,views,,,,,,
034_pin_access,76a1eb6,views,,,,,,
035_switch_events,4508cfe,final,,,,,,
036_release_1_1,3e82300,signoff,0.741,0.000,0.042,0,0,1.434
036_ci_release_1_1,3e82300,final,0.914,0.000,0.098,0,0,1.434
038_gated_rtl,760b994,rtl,,,,,,
039_gated_placement,53a893d,cts,-0.181,-70.690,0.088,,,1.361
040_gated_layout,3c30830,final,-0.270,-121.581,0.061,0,0,1.361
041_signoff_gated,3c30830,signoff,0.735,0.000,0.042,0,0,1.361
042_views_1_2,3c30830,views,,,,,,
043_release_1_2,0c7f992,signoff,0.735,0.000,0.042,0,0,1.361
043_ci_release_1_2,0c7f992,final,-0.270,-121.581,0.061,0,0,1.361
044_directed_tests,b7f52fe,rtl,,,,,,
045_capture_test,651ff63,netlist,,,,,,
046_metal_eco,651ff63,metal_eco,-0.269,-121.198,0.061,0,0,1.361
047_lockstep,665e53a,rtl,,,,,,
048_signoff_1_3,651ff63,signoff,0.735,0.000,0.042,0,0,1.361
049_release_1_3,651ff63,signoff,0.735,0.000,0.042,0,0,1.361
049_ci_release_1_3,aaa91a2,metal_eco,-0.269,-121.198,0.061,0,0,1.361
050_idle_offer_fix,f64d50e,rtl,,,,,,
051_spare_layout,e9bcc0e,final,-0.278,-128.725,0.075,1,0,1.370
052_spare_drill,3e327fa,metal_eco,,,,,,
053_signoff_1_4,5ba3683,signoff,0.671,0.000,0.045,2,0,1.371
054_release_1_4,ed0ad0c,signoff,0.671,0.000,0.045,2,0,1.371
055_rtl_1_5,761df4d,final,-0.334,-137.922,0.076,1,0,1.379
056_signoff_1_5,761df4d,signoff,0.520,0.000,0.049,1,0,1.379
057_bench_mutants,733ac4a,signoff,0.520,0.000,0.049,1,0,1.379
