# Place and route through global placement on laypnr, which runs the stock
# OpenROAD-flow-scripts with the settings and hooks in flow/.

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
ROUTER        ?= /usr/local/bin/laypnr
FLOW_CORES    ?= 4
TIMING_MODE   ?= func
SYNTH_NETLIST ?= $(BUILD)/synth/arauca_gv.v
FLOW_WORK     ?= $(BUILD)/flow/work
FLOW_ARGS     ?=
FLOW_PLACED   ?= $(BUILD)/flow/placed

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/arauca_gv/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/arauca_gv/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/arauca_gv/base

# The platform sets its own list, so extend it on the command line. DFFHQx4
# has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(ROUTER) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	TIMING_MODE=$(TIMING_MODE) \
	-o $(abspath $(FLOW_RESULTS)/1_2_yosys.v) \
	-o $(abspath $(FLOW_RESULTS)/1_2_yosys.sdc) \
	$(FLOW_ARGS)

FLOW_TAPS = TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# The router's database can't be read by other tools, so every stage is
# also written as DEF, and the placed netlist goes to equivalence.
# Every call starts afresh, because the flow's stages don't depend on the
# settings and hooks in flow/.
flow-place: $(SYNTH_NETLIST)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/arauca_gv.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) place
	for stage in $(FLOW_STAGES); do \
	  echo "read_db $(FLOW_RESULTS)/$$stage.odb; write_def $(FLOW_RESULTS)/$$stage.def" \
	    > $(FLOW_WORK)/write_def.tcl; \
	  $(ROUTER) -exit $(FLOW_WORK)/write_def.tcl > /dev/null; \
	done
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_5_place_dp.def
	mkdir -p $(FLOW_PLACED)
	echo "read_db $(FLOW_RESULTS)/3_5_place_dp.odb; write_verilog -remove_cells {$(FLOW_TAPS)} $(abspath $(FLOW_PLACED))/arauca_gv.v" \
	  > $(FLOW_WORK)/write_netlist.tcl
	$(ROUTER) -exit $(FLOW_WORK)/write_netlist.tcl > /dev/null

flow-picture:
	LAYOUT_DEF=$(FLOW_RESULTS)/3_5_place_dp.def LAYOUT_PNG=doc/layout.png \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 flow/layout_image.py

flow-clean:
	rm -rf $(FLOW_WORK)

.PHONY: flow-place flow-picture flow-clean

# placed slack of every mode, before the clock tree
FLOW_MODES = func shift capture bist jtag

flow-modes:
	for mode in $(FLOW_MODES); do \
	  $(FLOW_MAKE) TIMING_MODE=$$mode run RUN_SCRIPT=$(abspath flow/report_modes.tcl) RUN_LOG_NAME_STEM=modes_$$mode > /dev/null; \
	done
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/3_modes_$(mode).rpt)

.PHONY: flow-modes
