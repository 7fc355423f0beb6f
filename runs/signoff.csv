name,figure,value
deskew_top,bench_column_cycles,4
deskew_top,bench_relock_bits,1359
deskew_top,bench_track_bits_per_clock,2
deskew_top,cell_area_um2,589714
deskew_top,core_area_um2,4.11769e+06
deskew_top,die_area_um2,4.14772e+06
deskew_top,excepted_endpoints,3106
deskew_top,exceptions,45
deskew_top,hold_slack_ns,0.040898
deskew_top,max_delays_ns,7.5
deskew_top,period_ns,7.5
deskew_top,power_mw,103.519
deskew_top,setup_slack_ns,0.294778
deskew_top,synth_cells,19777
deskew_top,timed_endpoints,38724
deskew_top,wire_length_um,2.44872e+06
track_quad,bench_column_cycles,4
track_quad,bench_relock_bits,1359
track_quad,bench_track_bits_per_clock,2
track_quad,cell_area_um2,235063
track_quad,core_area_um2,654828
track_quad,die_area_um2,665613
track_quad,excepted_endpoints,0
track_quad,exceptions,4
track_quad,hold_slack_ns,0.050154
track_quad,period_ns,7.5
track_quad,power_mw,18.3744
track_quad,setup_slack_ns,0.234516
track_quad,synth_cells,10056
track_quad,timed_endpoints,15895
track_quad,wire_length_um,736505
