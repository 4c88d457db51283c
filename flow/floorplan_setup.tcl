# The stock floorplan step repairs timing before any step has set the
# dont-use list, and then picks the weak xp cells. Set it first.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/check_constraints.tcl
