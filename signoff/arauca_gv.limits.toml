kind = "block"
kit = "asap7"
# ceiling: twice the planned 49,000 cells
cells = 98000

[limits]
# 3% per rail at 1.25 times peak load, held at the measured peak load (static drop is linear in current)
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
# macro power as the specification counts it
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist", "jtag"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "capture", "bist", "jtag"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "jtag"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["match_*", "result_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fwb_in_*", "fwb_out_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput: each lane scores one match every four cycles, and scoring overlaps solving
[[goal]]
figure = "bench_score_matches"
min = 2048

[[goal]]
figure = "lane_cycles_per_match"
value = "bench_score_cycles * bench_lanes / bench_score_matches"
max = 4.0

[[goal]]
figure = "bench_max_solve8_cycles"
max = 2500

[[goal]]
figure = "bench_max_solve4_cycles"
max = 1500

[[goal]]
figure = "interval8_ratio"
value = "bench_interval8_cycles / max(2500, 8192 / bench_lanes)"
max = 1.0

[[goal]]
figure = "interval4_ratio"
value = "bench_interval4_cycles / max(1500, 8192 / bench_lanes)"
max = 1.0

# The outline that 54% starting utilization gives the frozen two-lane netlist
# (cell and macro area of the synthesized netlist over 0.54, at 1.4:1, plus the
# die margin), with room for the row and track grid only.
[[goal]]
figure = "die_area_um2"
max = 28100
