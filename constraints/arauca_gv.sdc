# units are ps and fF

# mode
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set timing_mode $::env(SDC_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
} else {
    set timing_mode func
}
if {$timing_mode ni {func shift capture bist jtag}} {
    error "unknown timing mode '$timing_mode'"
}
set shift [expr {$timing_mode eq "shift"}]

# clocks
# in shift the tester drives core_clk and fab_clk from one source, so they are timed together
if {$shift} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name fab_clk -period 10000 [get_ports fab_clk]
} else {
    create_clock -name core_clk -period 1250 [get_ports core_clk]
    create_clock -name fab_clk -period 2500 [get_ports fab_clk]
}
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {fab_clk tck}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk tck}]

# case analysis
# test_mode is static in every mode, and 1 only in shift and capture, where the chains and reset bypasses are live
set_case_analysis [expr {$timing_mode in {shift capture}}] [get_pins u_tap.u_test_mode_buf/Y]
# scan_en is held low except in shift, where its own fan-out and the clock gates' test enables are timed
if {!$shift} { set_case_analysis 0 [get_ports scan_en] }
# bist_mode is the BIST busy register, left free in bist so that the paths through the collar selects are timed.
# It is free in shift too, because the busy register is in a chain and a held collar gate would stop its flops there.
if {$timing_mode ni {bist shift}} { set_case_analysis 0 [get_pins u_bist.u_bist_mode_buf/Y] }
# the TAP is held in reset in func
if {$timing_mode eq "func"} { set_case_analysis 0 [get_ports trst_n] }

# drivers and loads
# views for the integration leave the drivers out, because a timing model would count them into every arc
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# core_clk: match and result ports
set core_inputs [get_ports {match_valid match_data[*] match_last result_ready}]
set core_outputs [get_ports {match_ready result_valid result_data[*] result_last}]
set core_ref [at_mean_arrival core_clk]
set_input_delay {*}$core_ref -max 500 $core_inputs
set_input_delay {*}$core_ref -min 0 $core_inputs
set_output_delay {*}$core_ref -max 560 $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# fab_clk: frame-write bus
set fab_ref [at_mean_arrival fab_clk]
set bus_inputs [get_ports {fwb_in_valid fwb_in_data[*]}]
set bus_outputs [get_ports {fwb_out_valid fwb_out_data[*]}]
set_input_delay {*}$fab_ref -max 1125 $bus_inputs
set_input_delay {*}$fab_ref -min 0 $bus_inputs
set_output_delay {*}$fab_ref -max 1125 $bus_outputs
set_output_delay {*}$fab_ref -min 0 $bus_outputs

# fab_clk: AHB-Lite and irq
# fab_rst_n is the AHB reset, released on a fab_clk edge by the fabric
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
    ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fab_ref -max 1375 $ahb_inputs
set_input_delay {*}$fab_ref -min 0 $ahb_inputs
set_output_delay {*}$fab_ref -max 1375 $ahb_outputs
set_output_delay {*}$fab_ref -min 0 $ahb_outputs

# tck: JTAG
# tdo and tdo_en leave falling-edge registers and are taken on the rising edge outside
set tck_ref [at_mean_arrival tck]
set_input_delay {*}$tck_ref -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tck_ref -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_ref -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_ref -min 0 [get_ports {tdo tdo_en}]

# scan
# scan_out keeps the tester's 4 ns budget in every mode, and the inputs get theirs in shift
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -max 4000 $scan_outputs
set_output_delay {*}$core_ref -min 0 $scan_outputs
if {$shift} {
    set_input_delay {*}$core_ref -max 4000 [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$core_ref -min 0 [get_ports {scan_en scan_in[*]}]
}

# before the chains are stitched the scan ports reach nothing, and exceptions on them would match no path
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]
if {!$shift && $stitched} {
    # Outside shift the tester holds scan_in still, and a chain may start in either clock domain.
    # The input is bounded like the asynchronous resets.
    set_max_delay 1250 -ignore_clock_latency -from $scan_inputs
    # no hold relation exists with an input that stands still
    set_false_path -hold -from $scan_inputs
    # Outside shift scan_out carries no data, and the 4 ns tester budget does not fit a 1.25 ns or 2.5 ns cycle.
    # Only setup is excepted, so the ports keep their hold checks.
    set_false_path -setup -to $scan_outputs
}

# asynchronous resets
# core_rst_n is asserted at any time and released through the reset synchronizers.
# The bound keeps its tree within one core cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold relation exists with an asynchronous reset
set_false_path -hold -from [get_ports core_rst_n]
# trst_n clears the TAP asynchronously, and its release must reach every TAP register within half a tck period
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
# no hold relation exists with an asynchronous reset
set_false_path -hold -from [get_ports trst_n]

# crossings
# fab_clk and core_clk meet only at synchronizers and at data that a synchronized handshake qualifies,
# so one core cycle bounds the skew between the data and its qualifier
if {!$shift} {
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
    # no hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
    # fab_rst_n spends 1375 ps of the fabric cycle outside, so its path into the core's synchronizer gets the rest of that cycle
    set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk]
    # the core-to-fabric event requests and register answers, bounded like the other direction
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
    # no hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
}
# the TAP's BIST start request and its status copy request enter the core through synchronizers
set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# the acknowledges and the held BIST state reach the TAP, bounded like the requests
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
