# BIST and TAP
[[fault]]
patch = "tests/faults/bist_compare_never_fails.patch"
fails = "bench:run/test=bist_faults"

[[fault]]
patch = "tests/faults/tap_codes_swapped.patch"
fails = "bench:run/test=bist_tap"

# the configuration sent again after a core reset, within 16 core cycles:
# a copy that is never sent again, and one that comes 17 to 19 cycles after
# the release, each caught by the core-reset trials of the configuration
# margin in the ahb run
[[fault]]
patch = "tests/faults/resend_missing.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/resend_late.patch"
fails = "bench:run/test=ahb"

# PERF_SOLVE counts the solves of models that the drain drops: a model that
# the solver returns after the stop, caught by the drained scene of 64
# matches, and the solve time taken only when a pass begins, caught by the
# PERF_SOLVE checks of the all-degenerate scenes of the degenerate run
[[fault]]
patch = "tests/faults/perf_solve_drain.patch"
fails = "bench:run/test=degenerate"

[[fault]]
patch = "tests/faults/perf_solve_unscored.patch"
fails = "bench:run/test=degenerate"

# mutants of the solver's collinearity test, each caught by the collinear run
[[fault]]
patch = "tests/mutants/collinear/bound_constant.patch"
fails = "bench:run/test=collinear"

[[fault]]
patch = "tests/mutants/collinear/bound_compare.patch"
fails = "bench:run/test=collinear"

[[fault]]
patch = "tests/mutants/collinear/zero_term.patch"
fails = "bench:run/test=collinear"

[[fault]]
patch = "tests/mutants/collinear/triple_index.patch"
fails = "bench:run/test=collinear"

[[fault]]
patch = "tests/mutants/collinear/image_select.patch"
fails = "bench:run/test=collinear"

[[fault]]
patch = "tests/mutants/collinear/screen_flag.patch"
fails = "bench:run/test=collinear"

# scan chains of the routed layout
# Each build edits the fault copy's routed DEF in place, so the command reads
# the same file as on the clean copy.
[[fault]]
name = "lockup_left_out"
build = "python3 tests/faults/plant_def.py drop_lockup build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_chains.py build/flow/final/arauca_gv.def"
says = "0 lockup latches between"

[[fault]]
name = "chain_long_hop"
build = "python3 tests/faults/plant_def.py long_hop build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_chains.py build/flow/final/arauca_gv.def"
says = "FAIL chain 0: hop of"

[[fault]]
name = "chains_unbalanced"
build = "python3 tests/faults/plant_def.py unbalanced_chains build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_chains.py build/flow/final/arauca_gv.def"
says = "differ by more than 2%"

[[fault]]
name = "chain_end_fab_clk"
build = "python3 tests/faults/plant_def.py fab_chain_end build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_chains.py build/flow/final/arauca_gv.def"
says = "clocked by fab_clk, not core_clk"

# floorplan
[[fault]]
name = "macro_turned"
build = "python3 tests/faults/plant_def.py turned_macro build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_floorplan.py build/flow/final/arauca_gv.def"
says = "macro u_bank_5.u_ram is turned (R90)"

[[fault]]
name = "bank_off_slot"
build = "python3 tests/faults/plant_def.py bank_off_slot build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_floorplan.py build/flow/final/arauca_gv.def"
says = "is off its lane slot, its place for lane 0 is"

[[fault]]
name = "bus_pin_edge"
build = "python3 tests/faults/plant_def.py bus_pin_edge build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_floorplan.py build/flow/final/arauca_gv.def"
says = "pin fwb_in_data[100] is on the east edge, not the west"

[[fault]]
name = "pin_off_outline"
build = "python3 tests/faults/plant_def.py pin_off_outline build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/check_floorplan.py build/flow/final/arauca_gv.def"
says = "pin ahb_haddr[0] is on M5 at"

# threshold mix
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/plant_def.py slvt_share build/flow/final/arauca_gv.def build/flow/final/arauca_gv.def"
needs = ["build/flow/final/arauca_gv.def"]
command = "python3 scripts/layout_figures.py build/flow/final/arauca_gv.def"
says = "FAIL SLVT share 30.0% is over 25.0%"
