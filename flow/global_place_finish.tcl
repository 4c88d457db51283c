source $::env(FLOW_DIR)/scan_stitch.tcl

# spares come after the stitch, so that no chain passes through them
source $::env(FLOW_DIR)/spare_cells.tcl
