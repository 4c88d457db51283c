export DESIGN_NAME     = arauca_gv
export DESIGN_NICKNAME = arauca_gv
export PLATFORM        = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# constraints
export TIMING_MODE ?= func
export SDC_FILE ?= $(PROJECT_DIR)/constraints/arauca_gv.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# libraries
export CORNER       = WC
export ASAP7_USE_VT ?= LVT RVT SLVT

MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The macros have a typical view only, so both corners read the same file.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# floorplan
# Release 1.2 keeps the outline and pins of release 1.1, an ECO of the same
# block. That die was sized at 54% starting utilization over the synthesized
# two-lane netlist of 1.1, with the core 1.4 times as wide as high and a
# 2.16 um margin (core 192.863 x 137.762 um): the die and core below are
# those figures, and flow/outline_r1_1.txt holds the die and every signal
# pin of the 1.1 abstract (scripts/outline_from_lef.py writes it).
export DIE_AREA      = 0 0 197.183 142.082
export CORE_AREA     = 2.16 2.16 195.023 139.922
export OUTLINE_PINS ?= $(FLOW_DIR)/outline_r1_1.txt
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_setup.tcl

# macros and pins
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl

# taps and scan flops
export TAPCELL_TCL      = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl

# power grid
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_finish.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/read_constraints.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/read_constraints.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/report_place.tcl

# clock tree
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export CTS_BALANCED_CLOCKS    = core_clk fab_clk
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R
export BLOCK_SDC              = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl
# The final report reads the layer values again, so that its drop analysis
# finds a resistance on M8 and M9 whatever the stage kept.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/set_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*
