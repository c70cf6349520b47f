name,figure,value
ogallala_pbm,bench_high_rate_gbps,6.4
ogallala_pbm,bench_high_rate_gbps_window_end_ns,211830
ogallala_pbm,bench_high_rate_gbps_window_start_ns,109031
ogallala_pbm,bench_low_rate_gbps,1.6
ogallala_pbm,bench_low_rate_gbps_window_end_ns,267725
ogallala_pbm,bench_low_rate_gbps_window_start_ns,164925
ogallala_pbm,cell_area_um2,1.37932e+06
ogallala_pbm,core_area_um2,5.14689e+06
ogallala_pbm,die_area_um2,5.24535e+06
ogallala_pbm,excepted_endpoints,516
ogallala_pbm,exceptions,22
ogallala_pbm,hold_slack_ns,0.048661
ogallala_pbm,max_delays_ns,8
ogallala_pbm,period_ns,8
ogallala_pbm,power_mw,74.2153
ogallala_pbm,setup_slack_ns,0.519782
ogallala_pbm,synth_cells,42899
ogallala_pbm,timed_endpoints,117996
ogallala_pbm,wire_length_um,4.76633e+06
