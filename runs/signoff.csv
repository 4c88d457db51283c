name,figure,value
arauca_gv,bench_bist_cycles,2567
arauca_gv,bench_interval4_cycles,4096
arauca_gv,bench_interval8_cycles,4096
arauca_gv,bench_lanes,2
arauca_gv,bench_score_cycles,4093
arauca_gv,bench_score_matches,2048
arauca_gv,bench_solve4_cycles,772
arauca_gv,bench_solve8_cycles,1995
arauca_gv,cell_area_um2,9800.03
arauca_gv,core_area_um2,26553.2
arauca_gv,die_area_um2,28016.2
arauca_gv,excepted_endpoints,2710
arauca_gv,exceptions,20
arauca_gv,hold_slack_ns,0.013108
arauca_gv,interval4_ratio,1
arauca_gv,interval8_ratio,1
arauca_gv,lane_cycles_per_match,3.99707
arauca_gv,max_delays_ns,13.75
arauca_gv,period_ns,1.25
arauca_gv,power_mw,65.8211
arauca_gv,setup_slack_ns,0.04388
arauca_gv,synth_cells,57296
arauca_gv,timed_endpoints,115521
arauca_gv,wire_length_um,507789
