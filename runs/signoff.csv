name,figure,value
track_quad,bench_column_cycles,4
track_quad,bench_relock_bits,1289
track_quad,bench_track_bits_per_clock,2
track_quad,cell_area_um2,241598
track_quad,core_area_um2,654828
track_quad,die_area_um2,665613
track_quad,excepted_endpoints,0
track_quad,exceptions,4
track_quad,hold_slack_ns,0.042718
track_quad,period_ns,7.5
track_quad,power_mw,21.7078
track_quad,setup_slack_ns,-0.144805
track_quad,synth_cells,11787
track_quad,timed_endpoints,15243
track_quad,wire_length_um,775355
