# Place and route on laypnr, which runs the stock OpenROAD-flow-scripts with
# the settings and hooks in flow/.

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
# has no scan twin. Flops and latches are kept off SLVT for leakage, as the
# specification's budgets ask, so repair can't swap them there.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
	DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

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

# hooks and settings that each stage reads
FLOW_SETTINGS = flow/config.mk flow/set_rc.tcl
FLOW_PLACE_INPUTS = constraints/arauca_gv.sdc flow/floorplan_setup.tcl flow/check_constraints.tcl \
	flow/macro_place.tcl flow/check_macros.tcl flow/bus_strips.tcl flow/pin_place.tcl flow/tapcell.tcl \
	flow/scan_swap.tcl flow/pdn.tcl flow/check_supply.tcl flow/global_place_finish.tcl \
	flow/scan_stitch.tcl flow/spare_cells.tcl flow/read_constraints.tcl flow/report_place.tcl \
	flow/drop_check.tcl flow/outline_r1_1.txt
FLOW_CTS_INPUTS = constraints/arauca_gv.sdc flow/cts_prepare.tcl flow/cts_finish.tcl flow/repair_modes.tcl \
	flow/lockup_reach.tcl
FLOW_GRT_INPUTS = constraints/arauca_gv.sdc flow/grt_setup.tcl flow/repair_modes.tcl flow/lockup_reach.tcl

# make variables that every stage reads
ROUTER_VERSION = $(shell $(ROUTER) -version)
FLOW_VARIABLES = FLOW_HOME FLOW_PLATFORM FLOW_CORES ROUTER ROUTER_VERSION FLOW_DONT_USE TIMING_MODE FLOW_ARGS

# platform files as the flow names them
# The flow's Makefile takes about a second to read, so it is asked once a
# call, and only by a target that checks a stamp.
FLOW_QUERY_NAMES = PLATFORM PLATFORM_DIR LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES \
	TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES KLAYOUT_TECH_FILE RCX_RULES
FLOW_QUERY = $(eval FLOW_QUERY := $(shell $(FLOW_MAKE) $(addprefix print-,$(FLOW_QUERY_NAMES)) \
	| awk '{ for (i = 2; i <= NF; i++) print $$1 $$i }'))$(if $(filter PLATFORM_DIR:%,$(FLOW_QUERY)), \
	$(FLOW_QUERY),$(error the flow under $(FLOW_HOME) names no platform folder))
flow_query = $(patsubst $(1):%,%,$(filter $(1):%,$(FLOW_QUERY)))

FLOW_PLATFORM = $(call flow_query,PLATFORM)
FLOW_PLATFORM_DIR = $(call flow_query,PLATFORM_DIR)
FLOW_PLATFORM_SCRIPTS = $(wildcard $(addprefix $(FLOW_PLATFORM_DIR)/,config.mk *.tcl openRoad/*.tcl openRoad/*/*.tcl))
FLOW_PLATFORM_LIBERTY = $(foreach name,LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES,$(call flow_query,$(name)))
FLOW_PLATFORM_LEF = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call flow_query,$(name)))
FLOW_PLATFORM_RCX = $(call flow_query,RCX_RULES)
FLOW_PLATFORM_GDS = $(foreach name,GDS_FILES KLAYOUT_TECH_FILE,$(call flow_query,$(name)))

# flow scripts that each stage runs
FLOW_SCRIPTS = $(addprefix $(FLOW_HOME)/,Makefile util/utils.mk util/genElapsedTime.py) \
	$(addprefix $(FLOW_HOME)/scripts/,variables.mk variables.yaml defaults.py flow.sh escape.sh \
	noop.tcl util.tcl load.tcl read_liberty.tcl report_metrics.tcl)
flow_scripts = $(foreach script,$(1),$(FLOW_HOME)/scripts/$(script).tcl)
FLOW_PLACE_SCRIPTS = $(call flow_scripts,synth_odb floorplan macro_place macro_place_util tapcell pdn \
	global_place_skip_io io_placement global_place resize detail_place)
FLOW_CTS_SCRIPTS = $(call flow_scripts,cts lec_check)
FLOW_GRT_SCRIPTS = $(call flow_scripts,global_route write_ref_sdc)
FLOW_ROUTE_SCRIPTS = $(call flow_scripts,detail_route)
FLOW_FILL_SCRIPTS = $(call flow_scripts,fillcell)
FLOW_FINAL_SCRIPTS = $(call flow_scripts,density_fill final_report deleteRoutingObstructions)
FLOW_GDS_SCRIPTS = $(FLOW_HOME)/scripts/klayout.sh $(FLOW_HOME)/util/generate_klayout_tech.py \
	$(FLOW_HOME)/util/def2stream.py

# groups that every stage hashes
FLOW_GROUPS = FLOW_SCRIPTS FLOW_PLATFORM_SCRIPTS FLOW_PLATFORM_LIBERTY

# Stamps are written by content_stamp of tools/synth.mk. A stage is done
# once its marker is newer than its stamp. The marker is written last, so a
# stage that failed runs again on the next call.
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The router's database can't be read by other tools, so every stage is
# also written as DEF, and the placed netlist goes to equivalence.
# Placement starts from an empty work folder, because the flow's own stages
# go by date. The floorplan check and the copy of the placed netlist run on
# every call.
$(FLOW_STAMPS)/place: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(FLOW_PLACE_INPUTS),$(FLOW_VARIABLES) FLOW_TAPS,$(SYNTH_NETLIST),$(FLOW_GROUPS) FLOW_PLACE_SCRIPTS FLOW_PLATFORM_LEF)

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place
	rm -rf $(addprefix $(FLOW_WORK)/,logs objects reports results) $(FLOW_STAMPS)/*.done
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/arauca_gv.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) place
	for stage in $(FLOW_STAGES); do \
	  echo "read_db $(FLOW_RESULTS)/$$stage.odb; write_def $(FLOW_RESULTS)/$$stage.def" \
	    > $(FLOW_WORK)/write_def.tcl; \
	  $(ROUTER) -exit $(FLOW_WORK)/write_def.tcl > /dev/null; \
	done
	echo "read_db $(FLOW_RESULTS)/3_5_place_dp.odb; write_verilog -remove_cells {$(FLOW_TAPS)} $(abspath $(FLOW_RESULTS))/3_place.v" \
	  > $(FLOW_WORK)/write_netlist.tcl
	$(ROUTER) -exit $(FLOW_WORK)/write_netlist.tcl > /dev/null
	touch $@

# every spare that placement added, still in a netlist
define spare_check
	expected=$$(sed -n 's/^spare cells: count=\([0-9]*\) .*/\1/p' $(FLOW_LOGS)/3_3_place_gp.log); \
	found=$$(grep -cE '^ *[^ ]+ spare_[a-z_]+_[0-9]+ \(' $(1) || true); \
	echo "spare cells: $$found of $${expected:-none} kept in $(1)"; \
	[ -n "$$expected" ] && [ "$$found" -eq "$$expected" ]
endef

flow-place: $(FLOW_STAMPS)/place.done
	grep -h '^spare cells:' $(FLOW_LOGS)/3_3_place_gp.log
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_5_place_dp.def
	$(call spare_check,$(FLOW_RESULTS)/3_place.v)
	mkdir -p $(FLOW_PLACED)
	cmp -s $(FLOW_RESULTS)/3_place.v $(FLOW_PLACED)/arauca_gv.v || cp $(FLOW_RESULTS)/3_place.v $(FLOW_PLACED)/arauca_gv.v

flow-picture:
	LAYOUT_DEF=$(FLOW_FINAL)/arauca_gv.def LAYOUT_PNG=doc/layout.png \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 flow/layout_image.py

flow-clean:
	rm -rf $(FLOW_WORK)

.PHONY: flow-place flow-picture flow-clean

# slack of every mode at a stage: 3_place, 4_cts, 5_1_grt or 6_final
FLOW_MODES = func shift capture bist jtag
FLOW_MODES_STAGE ?= 3_place

flow-modes:
	for mode in $(FLOW_MODES); do \
	  $(FLOW_MAKE) TIMING_MODE=$$mode MODES_STAGE=$(FLOW_MODES_STAGE) run RUN_SCRIPT=$(abspath flow/report_modes.tcl) \
	    RUN_LOG_NAME_STEM=modes_$(FLOW_MODES_STAGE)_$$mode > /dev/null; \
	done
	cat $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/$(FLOW_MODES_STAGE)_modes_$(mode).rpt)

.PHONY: flow-modes

# Clock tree, routing, fill and GDS, from the placed database on. Each stage
# runs again when its stamp changes, that is when the content of the
# database before it, of its own hooks, of the flow's and the platform's
# files that it reads or of its make variables changes, and leaves its
# database and a DEF.
FLOW_FINAL ?= $(BUILD)/flow/final

# laypnr's tree builder spends skew on timing unless its own bound holds it.
FLOW_CTS_ARGS ?= -max_skew 30

FLOW_ROUTE_MAKE = $(FLOW_MAKE) CTS_ARGS='$(FLOW_CTS_ARGS)'

# modes repaired after the tree and after global routing, besides func
FLOW_REPAIR_MODES ?= shift bist capture

define flow_write_def
	echo "read_db $(abspath $(FLOW_RESULTS))/$(1).odb; write_def $(abspath $(FLOW_RESULTS))/$(1).def" \
	  > $(FLOW_WORK)/write_def_$(1).tcl
	$(ROUTER) -exit $(FLOW_WORK)/write_def_$(1).tcl > /dev/null
endef

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/place.done FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(FLOW_CTS_INPUTS),$(FLOW_VARIABLES) FLOW_CTS_ARGS FLOW_REPAIR_MODES,$(FLOW_RESULTS)/3_place.odb,$(FLOW_GROUPS) FLOW_CTS_SCRIPTS)

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts
	$(FLOW_ROUTE_MAKE) do-4_1_cts do-4_cts
	for mode in $(FLOW_REPAIR_MODES); do \
	  $(FLOW_ROUTE_MAKE) TIMING_MODE=$$mode MODES_STAGE=4_cts run RUN_SCRIPT=$(abspath flow/repair_modes.tcl) \
	    RUN_LOG_NAME_STEM=4_2_hold_$$mode > /dev/null; \
	done
	$(call flow_write_def,4_cts)
	touch $@

$(FLOW_STAMPS)/grt: $(FLOW_STAMPS)/cts.done FORCE
	$(call content_stamp,$(FLOW_SETTINGS) $(FLOW_GRT_INPUTS),$(FLOW_VARIABLES) FLOW_REPAIR_MODES,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_GROUPS) FLOW_GRT_SCRIPTS)

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt
	$(FLOW_ROUTE_MAKE) do-5_1_grt
	for mode in $(FLOW_REPAIR_MODES); do \
	  $(FLOW_ROUTE_MAKE) TIMING_MODE=$$mode MODES_STAGE=5_1_grt run RUN_SCRIPT=$(abspath flow/repair_modes.tcl) \
	    RUN_LOG_NAME_STEM=5_1_hold_$$mode > /dev/null; \
	done
	$(call flow_write_def,5_1_grt)
	touch $@

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/grt.done FORCE
	$(call content_stamp,$(FLOW_SETTINGS),$(FLOW_VARIABLES),$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_GROUPS) FLOW_ROUTE_SCRIPTS)

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route
	$(FLOW_ROUTE_MAKE) do-5_2_route
	touch $@

$(FLOW_STAMPS)/fill: $(FLOW_STAMPS)/route.done FORCE
	$(call content_stamp,$(FLOW_SETTINGS),$(FLOW_VARIABLES),$(FLOW_RESULTS)/5_2_route.odb,$(FLOW_GROUPS) FLOW_FILL_SCRIPTS)

$(FLOW_STAMPS)/fill.done: $(FLOW_STAMPS)/fill
	$(FLOW_ROUTE_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_write_def,5_route)
	touch $@

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/fill.done FORCE
	$(call content_stamp,$(FLOW_SETTINGS),$(FLOW_VARIABLES),$(FLOW_RESULTS)/5_route.odb,$(FLOW_GROUPS) FLOW_FINAL_SCRIPTS FLOW_PLATFORM_RCX)

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final
	$(FLOW_ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

$(FLOW_STAMPS)/gds: $(FLOW_STAMPS)/final.done FORCE
	$(call content_stamp,$(FLOW_SETTINGS),$(FLOW_VARIABLES),$(FLOW_RESULTS)/6_final.odb,$(FLOW_GROUPS) FLOW_GDS_SCRIPTS FLOW_PLATFORM_LEF FLOW_PLATFORM_GDS)

$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/gds
	$(FLOW_ROUTE_MAKE) do-gds
	touch $@

FLOW_FINAL_FILES = odb def v sdc spef gds

flow-cts: $(FLOW_STAMPS)/cts.done

flow-grt: $(FLOW_STAMPS)/grt.done

# A final file is copied only when it differs, so that the steps after it
# that go by date don't run again.
flow-route: $(FLOW_STAMPS)/gds.done
	mkdir -p $(FLOW_FINAL)
	for kind in $(FLOW_FINAL_FILES); do \
	  cmp -s $(FLOW_RESULTS)/6_final.$$kind $(FLOW_FINAL)/arauca_gv.$$kind \
	    || cp $(FLOW_RESULTS)/6_final.$$kind $(FLOW_FINAL)/arauca_gv.$$kind; \
	done
	$(call spare_check,$(FLOW_FINAL)/arauca_gv.v)

SPARE_NETLIST ?= $(FLOW_FINAL)/arauca_gv.v

flow-spares:
	$(call spare_check,$(SPARE_NETLIST))

.PHONY: flow-cts flow-grt flow-route flow-spares

# insertion delay and skew of every clock on the routed database
flow-clocks:
	$(FLOW_MAKE) CLOCK_DB=$(abspath $(FLOW_FINAL))/arauca_gv.odb CLOCK_SPEF=$(abspath $(FLOW_FINAL))/arauca_gv.spef \
	  CLOCK_REPORT=$(abspath $(FLOW_FINAL))/clocks.txt run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=clocks > /dev/null
	cat $(FLOW_FINAL)/clocks.txt

# utilization, threshold mix and cell counts of the routed layout
flow-figures:
	python3 scripts/layout_figures.py $(FLOW_FINAL)/arauca_gv.def

# bump feed points of the supply rails for sign-off's drop analysis
flow-bumps:
	python3 scripts/bump_sources.py $(FLOW_FINAL)/arauca_gv.def -o signoff/arauca_gv.power.toml

.PHONY: flow-clocks flow-figures flow-bumps
