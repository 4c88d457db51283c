run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_num_lanes_2,d375451,synthesis,-0.053,,,,,14159,56167,NUM_LANES 2 chosen; WNS is the synthesis estimate and comes from fab_rst_n (0.997 ns spare in OpenSTA)
synth_num_lanes_4,d375451,synthesis,-0.067,,,,,16595,74772,NUM_LANES 4; 25772 cells over the plan
synth_num_lanes_8,d375451,synthesis,-0.054,,,,,21445,110346,NUM_LANES 8; over the 98000-cell limit
synth_two_lanes,6c2a8db,synthesis,-0.054,,,,,14207,56909,make synth at NUM_LANES 2; proved equal to the RTL; early sign-off passes in all modes
