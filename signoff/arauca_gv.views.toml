# Hand-off views of arauca_gv: the text views that integration reads are committed under views/
# and must equal the ones that 'make handoff' builds from the routed layout.

[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/views/*.sdc"

[[rebuilt]]
committed = "views/arauca_gv_chains.txt"
built = "build/handoff/views/arauca_gv_chains.txt"

[[rebuilt]]
committed = "views/arauca_gv_tap.txt"
built = "build/handoff/views/arauca_gv_tap.txt"

[[rebuilt]]
committed = "doc/integration.rst"
built = "build/handoff/integration.rst"

# each check of the views catches its own planted fault

[[fault]]
name = "views_lef_pin"
build = "python3 tests/faults/views_lef_pin.py"
command = "python3 scripts/check_views.py build/handoff/views/arauca_gv.lef build/flow/final/arauca_gv.def"
says = "result_valid: in the DEF, not in the LEF"
needs = ["build/flow/final/arauca_gv.def"]

[[fault]]
name = "views_liberty_arc"
build = "python3 tests/faults/views_liberty_arc.py"
command = "python3 scripts/check_liberty.py --views build/handoff/views --ports build/handoff --modes func"
says = "func slow: late of result_valid against core_clk"
needs = ["build/handoff/views/arauca_gv_func_slow.lib", "build/handoff/views/arauca_gv_func_fast.lib"]

[[fault]]
name = "views_chain_order"
build = "python3 tests/faults/views_chain_order.py"
command = "python3 scripts/check_chain_view.py build/handoff/views/arauca_gv_chains.txt build/flow/final/arauca_gv.def"
says = "chain 3: element"
needs = ["build/flow/final/arauca_gv.def"]

[[fault]]
name = "views_tap_code"
patch = "tests/faults/views_tap_code.patch"
command = "python3 scripts/check_tap_table.py build/handoff/views/arauca_gv_tap.txt rtl/agv_tap.sv"
says = "code 1001 (SCAN_MODE): test_mode 1 in the table, 0 in the RTL"
