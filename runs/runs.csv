run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_num_lanes_2,d375451,synthesis,-0.053,,,,,14159,56167,NUM_LANES 2 chosen; WNS is the synthesis estimate and comes from fab_rst_n (0.997 ns spare in OpenSTA)
synth_num_lanes_4,d375451,synthesis,-0.067,,,,,16595,74772,NUM_LANES 4; 25772 cells over the plan
synth_num_lanes_8,d375451,synthesis,-0.054,,,,,21445,110346,NUM_LANES 8; over the 98000-cell limit
synth_two_lanes,6c2a8db,synthesis,-0.054,,,,,14207,56909,make synth at NUM_LANES 2; proved equal to the RTL; early sign-off passes in all modes
place_01_four_lanes,9c56608,placement,-0.0066,-0.0066,,0.095,,15614,58591,four lanes with the solver as a black box and the constraints check skipped
place_02_strip_width,9c56608,placement,0.0009,0.0,,0.099,,15536,58591,10.8 um bus strips leave no rows beside the banks
place_03_flow_stops,9c56608,floorplan,,,,,,,58591,each flow stop failed once on purpose
place_04_supply_mesh,93d8360,placement,0.0155,0.0,,0.098,,15602,58591,M5 and M6 straps at 2.7 um and M8 and M9 at 6.25 um after a drop analysis
place_05_two_lanes,cbcfb5a,placement,0.0120,0.0,,0.099,,12873,40289,two lanes with the solver as a black box
place_06_full_netlist,e9a7022,placement,-0.0274,-0.1553,,0.096,,18299,74468,whole RTL at four lanes; lane and load products miss
place_07_full_two_lanes,0e97f04,placement,-0.0152,-0.0152,,0.099,,15580,56909,whole RTL at two lanes; one load-unit square misses
place_08_two_lane_grid,2a249e9,placement,-0.0156,-0.0156,,0.099,,15580,56909,two lanes; M7 at 6.25 um and M8 and M9 at 5.4 um for 2.3% drop at 50 mW
place_09_scan_hops,d2a67a8,placement,0.0271,0.0,,0.095,,15591,56909,two lanes with chains stitched; tracker macros back to back; longest hop 26.0 um
place_10_two_lanes,ef5ee13,placement,0.0263,0.0,,0.095,,15588,56909,two lanes without the stitch as the flow stands; early sign-off passes
sdc_stitched_scan,9800b1d,placement with chains,,,,,,,,trial stitch of full2; early sign-off crossings and structure pass after the scan-port constraints
place_11_all_modes,ef5ee13,placement,0.0263,0.0,-0.0001,,,15588,56909,setup of every mode on the place_10 database; core_clk +26.3 ps in func capture bist jtag and +705 ps in shift
stitch_b01444a,b01444a,placement with chains,,,,,,,,16 chains of 625 to 634 flops; longest hop 26.9 um; 4 lockup latches; chain check shift simulation placed equivalence and early sign-off pass
route_01_clock_tree,d1e5e47,clock tree,0.0181,0.0,0.0151,,,,,macro clocks on buffers of their own and the fabric root balanced; placement estimates; shift hold -0.046 before the balance
route_02_first_route,e0f3f5e,gds,0.0289,0.0,0.0052,31,1,15837,64066,first detailed route; one M4 spacing violation between the tracker macros; overflow is gcell edges over reserved capacity
route_03_tracker_spacing,9fcd7f4,gds,0.0316,0.0,0.0082,10,0,15822,,tracker macros two sites apart with 20% route reserve; reserves by layer then left 1 edge
route_04_macro_branches,9fcd7f4,gds,0.0123,0.0,0.0098,3,0,,63780,macro clock branches kept best of five; worst setup is capture; cells without fill decap or tap
route_05_stitched,8c6730e,gds,0.0174,0.0,0.0082,4,0,16130,66965,chains stitched; second shift and bist hold pass after global routing; clean rebuild; worst setup is capture
route_06_bump_drop,11f90a9,sign-off ir,,,,,,,,drop 1.06% (7.44 mV on VSS) against 2.4% at 66.1 mW on the workload; 6 bumps a rail fed at 73 and 70 points
route_07_electrical,e9fb419,gds,0.0413,0.0,0.0143,3,0,,67792,inputs under case analysis buffered and kept; shift bist and capture repaired; sign-off slack (0.0593 setup 0.0139 hold) and electrical pass on this layout
signoff_01,17bc8de,sign-off,0.0572,0.0,0.0093,,0,,66965,whole run on route_05_stitched; failed crossings (an entry that matched nothing) electrical (scan_en slew in four modes and trst_n unbuffered) and record
signoff_02,e7cd791,sign-off,0.0593,0.0,0.0139,,0,,67792,whole run on route_07_electrical; SIGNOFF PASS with 28 checks passed; recorded in runs/signoff.csv
mutants_01,78961b5,mutants,,,,,,,,28 of 30 and 16 of 20 in control caught; six survivors listed with the reason each is missed
rebuild_content_empty,71aad3e,gds,,,,1,0,,,stamps from an empty build folder; 816 spare cells at 1.00% of cell area kept to the final netlist; its placement hashed as in rebuild_content_spare_hook
rebuild_content_spare_hook,71aad3e,gds,0.0688,0.0,-0.0019,1,0,16193,67532,comment in the spare cell hook; placement (identical database) and every later stage ran again; fab_clk hold misses 1.9 ps at FF on fwb_in_data[163]
rebuild_content_touch,71aad3e,rebuild,,,,,,,,every file of a copy of the tree touched; make synth flow-place flow-route ran no stage in 5 s
rebuild_content_grt_comment,71aad3e,rebuild,,,,,,,,comment added to flow/grt_setup.tcl; global route alone ran again (1:30) and wrote an identical database
rebuild_content_grt_change,71aad3e,rebuild,,,,,,,,M6-M7 adjustment 0.1 to 0.15; global route detailed route fill final and GDS ran again (2:28)
rebuild_content_grt_revert,71aad3e,gds,0.0688,0.0,-0.0019,1,0,16193,67532,change reverted; the same five stages ran again (2:33) and gave the databases of rebuild_content_spare_hook
rebuild_content_no_spares,71aad3e,gds,0.0413,0.0,0.0143,3,0,16206,67792,same flow with the stitch alone after global placement; reproduces route_07_electrical
rebuild_content_hold_margin,71aad3e,gds,0.0447,0.0,0.0108,1,0,16352,69401,spares with HOLD_SLACK_MARGIN 20 through FLOW_ARGS; hold met in every mode with 1817 more hold buffers
mutants_02,fa0835f,mutants,,,,,,,,working tree; 28 of 30 and 18 of 20 in control caught; copy_dirty and u_core_rst.meta killed by new ahb and resets checks; four survivors left whose equivalence proofs ended inconclusive
route_08_spares_hold,fa0835f,gds,0.0412,0.0,0.0057,,0,9773.7,71396,spares; SLVT flops and latches barred; hold repaired to 25 ps after global routing; input buffers kept by dont-touch after a first try left core_rst_n on an inverter; sign-off slack and electrical pass on it
signoff_03_first,4b6a54f,sign-off,,,,,,,71396,make signoff in a fresh clone stopped 25 min into the sign-off run after crossings failed on chain 3 ending on a fab_clk flop at scan_out[3]; listed as a crossing of scheme other
signoff_03,0d95481,sign-off,0.0412,0.0,0.0057,,0,9773.7,71396,make signoff in a fresh clone with an empty build folder; 29 checks passed and faults failed on one entry whose expected message named the old layout's element index; figures recorded in runs/signoff.csv
signoff_04_partial,4431ac2,sign-off,,,,,,,71396,release run in the clone of signoff_03 with every flow stage kept by its stamp; stopped after 33 min and 16 passed checks to free memory for signoff_05
signoff_05,61895ea,sign-off,0.0412,0.0,0.0057,,0,9773.7,71396,make signoff with --release in a fresh clone with an empty build folder; same layout as signoff_03 by hash; SIGNOFF PASS with 31 checks; release 1.0
signoff_06,c1d8db5,sign-off,0.0559,0.0,0.0104,,0,9765.2,70939,make signoff --record in a fresh clone after the R19 fix; new layout; 29 checks passed and faults failed on bank_off_slot whose expected text held the older layout's coordinates; the fault itself was caught
signoff_07,9dbc282,sign-off,0.0559,0.0,0.0104,,0,9765.2,70939,make signoff --record in a fresh clone with an empty build folder; same layout as signoff_06 by hash; SIGNOFF PASS with 30 checks passed and 4 not applicable; figures recorded in runs/signoff.csv; release 1.1
faults_resend_perf,8cfb9fd,bench,,,,,,,,planted faults of the resend after a core reset and of PERF_SOLVE with drained samples; each fails its bench run in the simulator; the bench now tests the 16-cycle bound and a model returned after the stop
signoff_08,8cfb9fd,sign-off,0.0524,0.0,0.0115,,0,9808.9,71354,make signoff --record in a fresh clone with an empty build folder; first release 1.2 layout (views/ byte for byte); 29 checks passed; faults stopped on ten new patches whose first lines did not name them deliberate test bugs; timing record not written
signoff_09,5f38919,sign-off,,,,,,,,make signoff --record in a fresh clone with an empty build folder; same layout (rebuilt passed); every check reached passed; killed by the out-of-memory killer in faults (24 bench builds at -j 8 of 7 to 9.4 GB each); no verdict
signoff_10,5f38919,sign-off,,,,,,,,make signoff --release SIGNOFF_CORES=4 in a fresh clone with an empty build folder; same layout (rebuilt passed); every check up to faults passed at the release bars; ended in faults by the hand-in; no verdict
signoff_11,cd4b646,sign-off,,,,,,,,make signoff --record SIGNOFF_CORES=4 in a fresh clone with an empty build folder; stopped by hand 22 min in (its checks up to lvs had passed) once the outline of 1.1 was taken up as a layout change; no verdict
signoff_12,ea32a51,sign-off,,,,,,,,make signoff --record SIGNOFF_CORES=4 in a fresh clone with an empty build folder; first run on the layout in the outline of 1.1; every check reached up to gatesim passed (lock; rebuilt; placement; size; grid; structure; design; lvs; crossings; equiv; coverage; macros; bench; corners; routing; rtl); ended after gatesim (before or in faults; its log was lost) by a restart of the machine that also emptied its build folder; no verdict
route_09_outline_r1_1,360554b,gds,0.0484,,,,,9798.0,71414,first layout in the die core and pins of release 1.1 (main build); flow's last setup slack; stitch places a rerouted stretch by domain changes; chains 630 to 636 with 8 lockup latches and longest hop 26.2 um; sign-off's placement to goals checks run with --only passed but goals (bench figures not measured under --only)
signoff_13,63c7f49,sign-off,0.0587,0.0,0.0110,,0,9798.0,71414,make signoff --record SIGNOFF_CORES=4 in a fresh clone with an empty build folder; release 1.2 in the outline of 1.1; SIGNOFF PASS with 30 checks passed and 4 not applicable; figures recorded in runs/signoff.csv; 4 h 11 min; 46.1 GB at most in faults
signoff_14,44edeca,sign-off,0.0587,0.0,0.0110,,0,9798.0,71414,make signoff --release SIGNOFF_CORES=4 in a fresh clone with an empty build folder; release 1.2 in the outline of 1.1; SIGNOFF PASS at the release bars with 31 checks passed and 3 not applicable and nothing pending; figures equal to signoff_13 within the record; 2 h 7 min on 2.6 GHz cores; 47.9 GB of 48.3 GB at most in faults
eco_01_idcode,0614efc,eco,0.0587,0.0,0.0110,,0,9798.0,71414,metal-only change of release 1.3 on the rebuilt routed 1.2 layout (DEF sha256 b0deccfe...); IDCODE version field 2 with one moved pin and two spares (AOI21x1 and INVx4); 7 nets rerouted on M1 to M5 with 0 violations; frozen 17 of 17 with 0 cells added removed resized or moved; delta proof and equivalence with the 1.3 RTL proved and each seen to fail on its fault; slack and electrical with --only passed
signoff_15,b978906,sign-off,0.0587,0.0,0.0110,,0,9798.0,71414,make signoff --record SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone with an empty build folder; release 1.3; SIGNOFF PASS with 31 checks passed (frozen among them) and 3 not applicable; figures recorded in runs/signoff.csv; 1 h 42 min; 16.2 GB at most in faults
signoff_16,e195e03,sign-off,0.0587,0.0,0.0110,,0,9798.0,71414,make signoff --release at the defaults (SIGNOFF_CORES=4 FLOW_CORES=4) in a fresh clone with an empty build folder; release 1.3; SIGNOFF PASS at the release bars with 32 checks passed (frozen and record among them) and 2 not applicable and nothing pending; final DEF equal to signoff_15; 1 h 43 min; 17.5 GB at most
signoff_17,9d7a2ff,hand-off,,,,,,9909.5,72400,make signoff --record SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone; release 1.4; stopped after 15 min in the hand-off's TAP table check (its testbench tied the removed bist_status port); layout equal to the local build (DEF sha256 9d5b6e25...); sign-off command not reached
signoff_18,c51f223,sign-off,,,,,,9909.5,72400,make signoff --record SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone; release 1.4; crossings failed on the qualified entry of u_ctrl.status_held (the copy's enable merged into the register's feedback gates and hide_old took the held bits as control); stopped by hand after 1 h 6 min; lock rebuilt placement size structure grid design lvs equiv rtl power macros passed before the stop
signoff_19,dd20313,sign-off,-3.2044,-3.204,0.0108,,,9779.0,71292,make signoff --record SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone; release 1.4; stopped by hand after 29 min once a local --only slack run of the same layout failed shift setup (scan_en into the TAP copy gate's SE against tck; -3.204 ns); lock rebuilt placement size grid structure design lvs equiv passed before the stop; local crossings 20 of 20
layout_977a54c_aim26,977a54c,route,,,,,,9837.3,71832,local flow of 977a54c with the stitch aiming at 26 um; chain check FAIL: hop of 31.5 um after detailed placement (25.3 um at the stitch) and scan_lockup_3_0 15.7 um from its launching flop after the tree; crossings 20 of 20 on it
layout_977a54c_aim24,977a54c,route,,,,,,,,local flow with the stitch at 24 um and the lockup reach step; chain check PASS with a longest hop of 29.9 um (23.8 um at the stitch)
layout_977a54c_aim23,977a54c,route,,,,,,9779.0,71292,local flow with the stitch at 23 um and the lockup reach step; chain check PASS with 28.2 um (23.0 um at the stitch) and 10 lockup latches; the layout of dd20313 and signoff_19
layout_977a54c_aim22,977a54c,placement,,,,,,,,local flow with the stitch at 22 um; chain check FAIL: chain 15 changes domain three times
layout_4f8afd2_aim23,4f8afd2,route,,,,,,,,local flow with the stitch at 23 um; chain check FAIL at placement: chain 12 changes domain three times
layout_4f8afd2_aim24,4f8afd2,placement,,,,,,,,local flow with the stitch at 24 um; chain check FAIL: chain 12 changes domain three times
layout_4f8afd2_aim26,4f8afd2,placement,,,,,,,,local flow with the stitch at 26 um; chain check FAIL: chain 3 changes domain three times
layout_4f8afd2_aim25,4f8afd2,route,,,,,,9800.0,71595,local flow with the stitch at 25 um; chain check PASS at placement tree and route with 626 to 637 flops 5 lockup latches and a longest hop of 28.1 um (28.3 um at the stitch); flow setup slack +34 ps; the layout of c3b2062 and signoff_20 (DEF sha256 4b103f0d...)
signoff_20,73e979a,sign-off,0.0439,0.0,0.0131,,0,9800.0,71595,make signoff --record SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone; release 1.4; 29 checks passed and figures recorded in runs/signoff.csv; stopped during faults when the session ended; no verdict; not signed off; 24.0 GB at most
signoff_21,b622ece,sign-off,0.0439,0.0,0.0131,,0,9800.0,71595,make signoff --release SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone; release 1.4; SIGNOFF FAIL: 30 checks passed and faults failed because the planter of chain_end_fab_clk found no buffer-only path to scan_out[11] (two inverters); mended in f3a7aaa; record 26 of 26 within 2%; DEF sha256 4b103f0d... as signoff_20
signoff_22,f3a7aaa,sign-off,0.0439,0.0,0.0131,,0,9800.0,71595,make signoff --release SIGNOFF_CORES=4 FLOW_CORES=4 in a fresh clone; release 1.4; SIGNOFF PASS with 31 checks passed and frozen antenna levels not applicable; faults 25 of 25; record 26 of 26 within 2%; DEF sha256 4b103f0d... as signoff_20
