# Hand-off views of the routed block, written by flow/write_views.tcl in laypnr
# sessions through the flow's run target, one session a mode and corner.
# Include it after tools/flow.mk.

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_DB      ?= $(FLOW_FINAL)/arauca_gv.odb
HANDOFF_DEF     ?= $(FLOW_FINAL)/arauca_gv.def
HANDOFF_GDS     ?= $(FLOW_FINAL)/arauca_gv.gds
HANDOFF_MODES    = func shift capture bist jtag
HANDOFF_CORNERS  = slow fast

# Text views that integration reads are stamped into $(HANDOFF_VIEWS) and
# copied to the committed folder by 'make views'. Their headers name the run
# and the layout's commit from views/SOURCE, so that a rebuild of the same
# layout gives the same bytes.
VIEWS_DIR      ?= views
HANDOFF_VIEWS   = $(HANDOFF_DIR)/views
HANDOFF_SOURCE ?= $(VIEWS_DIR)/SOURCE
HANDOFF_RUN    ?= $(shell sed -n 's/^run *= *//p' $(HANDOFF_SOURCE))
HANDOFF_COMMIT ?= $(shell sed -n 's/^commit *= *//p' $(HANDOFF_SOURCE))

HANDOFF_LIB_NAMES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),arauca_gv_$(mode)_$(corner)))
HANDOFF_LIBS      = $(HANDOFF_LIB_NAMES:%=$(HANDOFF_DIR)/%.lib)
HANDOFF_PORTS     = $(HANDOFF_LIB_NAMES:%=$(HANDOFF_DIR)/%.ports.txt)
HANDOFF_SPEFS     = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/arauca_gv_%.spef)

HANDOFF_TEXT_VIEWS = arauca_gv.lef $(HANDOFF_LIB_NAMES:%=%.lib) $(HANDOFF_MODES:%=arauca_gv_%.sdc) \
	arauca_gv_chains.txt arauca_gv_tap.txt
HANDOFF_STAMPED = $(HANDOFF_TEXT_VIEWS:%=$(HANDOFF_VIEWS)/%)

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,arauca_gv.gds arauca_gv.lef arauca_gv.v) \
	$(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_STAMPED) $(HANDOFF_DIR)/integration.rst

HANDOFF_INPUTS = $(HANDOFF_DB) flow/write_views.tcl constraints/arauca_gv.sdc

# The session's own work folder keeps its logs out of the flow's.
HANDOFF_MAKE = $(FLOW_MAKE) WORK_HOME=$(abspath $(HANDOFF_DIR)/work) \
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	run RUN_SCRIPT=$(abspath flow/write_views.tcl)

HANDOFF_LOGS = $(HANDOFF_DIR)/work/logs/asap7/arauca_gv/base

# session: mode, corner, views, log name
define handoff_session
	mkdir -p $(HANDOFF_DIR)
	/usr/bin/time -f '$(4) %e s' -a -o $(HANDOFF_DIR)/times.txt \
	  $(HANDOFF_MAKE) TIMING_MODE=$(1) CORNERS=$(2) HANDOFF_VIEWS='$(3)' RUN_LOG_NAME_STEM=views_$(4) > /dev/null \
	  || { tail -20 $(HANDOFF_LOGS)/views_$(4).log; exit 1; }
	! grep -n '^\[ERROR' $(HANDOFF_LOGS)/views_$(4).log
endef

# sessions
$(HANDOFF_DIR)/arauca_gv.lef $(HANDOFF_DIR)/arauca_gv.v &: $(HANDOFF_INPUTS)
	$(call handoff_session,func,slow,lef verilog,physical)

$(HANDOFF_DIR)/arauca_gv_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_session,func,$*,spef,spef_$*)

# the slow session also writes the mode's constraints
$(HANDOFF_DIR)/arauca_gv_%_slow.lib $(HANDOFF_DIR)/arauca_gv_%_slow.ports.txt $(HANDOFF_DIR)/arauca_gv_%.full.sdc: \
    $(HANDOFF_INPUTS) $(HANDOFF_DIR)/arauca_gv_slow.spef
	$(call handoff_session,$*,slow,sdc lib ports,$*_slow)

$(HANDOFF_DIR)/arauca_gv_%_fast.lib $(HANDOFF_DIR)/arauca_gv_%_fast.ports.txt: \
    $(HANDOFF_INPUTS) $(HANDOFF_DIR)/arauca_gv_fast.spef
	$(call handoff_session,$*,fast,lib ports,$*_fast)

# copies and scripts
$(HANDOFF_DIR)/arauca_gv.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/arauca_gv_chains.json: $(HANDOFF_DEF) scripts/write_chains.py
	mkdir -p $(@D)
	python3 scripts/write_chains.py $< -o $@ > $(HANDOFF_DIR)/chains.txt

$(HANDOFF_DIR)/arauca_gv_tap.txt: rtl/agv_tap.sv scripts/write_tap_table.py
	mkdir -p $(@D)
	python3 scripts/write_tap_table.py $< -o $@

# stamped text views
HANDOFF_STAMP = python3 scripts/stamp_views.py --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)'
HANDOFF_STAMP_INPUTS = scripts/stamp_views.py $(HANDOFF_SOURCE)

$(HANDOFF_VIEWS)/%.lib: $(HANDOFF_DIR)/%.lib $(HANDOFF_STAMP_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_STAMP) liberty $< $@

$(HANDOFF_VIEWS)/arauca_gv.lef: $(HANDOFF_DIR)/arauca_gv.lef $(HANDOFF_STAMP_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_STAMP) lef $< $@

$(HANDOFF_VIEWS)/arauca_gv_%.sdc: $(HANDOFF_DIR)/arauca_gv_%.full.sdc $(HANDOFF_DIR)/arauca_gv.lef $(HANDOFF_STAMP_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_STAMP) sdc --mode $* --lef $(HANDOFF_DIR)/arauca_gv.lef $< $@

$(HANDOFF_VIEWS)/arauca_gv_chains.txt: $(HANDOFF_DIR)/arauca_gv_chains.json $(HANDOFF_STAMP_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_STAMP) chains $< $@

$(HANDOFF_VIEWS)/arauca_gv_tap.txt: $(HANDOFF_DIR)/arauca_gv_tap.txt $(HANDOFF_STAMP_INPUTS)
	mkdir -p $(@D)
	$(HANDOFF_STAMP) tap $< $@

# integration chapter with its figures taken from this layout and its views
HANDOFF_FIGURE_INPUTS = $(HANDOFF_VIEWS)/arauca_gv.lef $(HANDOFF_DEF) $(HANDOFF_STAMPED) \
	$(HANDOFF_PORTS) signoff/arauca_gv.power.toml signoff/arauca_gv.limits.toml

$(HANDOFF_DIR)/integration.rst: doc/integration.rst scripts/integration_tables.py $(HANDOFF_FIGURE_INPUTS)
	python3 scripts/integration_tables.py --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' \
	  --views $(HANDOFF_VIEWS) --handoff $(HANDOFF_DIR) --def $(HANDOFF_DEF) doc/integration.rst -o $@

# checks
# Each prints one line a miss and exits non-zero on a miss or on an input
# that is missing or can't be read.
handoff-check-lef: $(HANDOFF_VIEWS)/arauca_gv.lef
	python3 scripts/check_views.py $< $(HANDOFF_DEF) | tee $(HANDOFF_DIR)/check_lef.txt

handoff-check-liberty: $(HANDOFF_LIB_NAMES:%=$(HANDOFF_VIEWS)/%.lib) $(HANDOFF_PORTS)
	python3 scripts/check_liberty.py --views $(HANDOFF_VIEWS) --ports $(HANDOFF_DIR) \
	  | tee $(HANDOFF_DIR)/check_liberty.txt

handoff-check-chains: $(HANDOFF_VIEWS)/arauca_gv_chains.txt
	python3 scripts/check_chain_view.py $< $(HANDOFF_DEF) | tee $(HANDOFF_DIR)/check_chains.txt

handoff-check-tap: $(HANDOFF_VIEWS)/arauca_gv_tap.txt
	python3 scripts/check_tap_table.py $< rtl/agv_tap.sv --work $(HANDOFF_DIR)/tap_sim \
	  | tee $(HANDOFF_DIR)/check_tap.txt

HANDOFF_CHECKS = handoff-check-lef handoff-check-liberty handoff-check-chains handoff-check-tap

handoff-check: $(HANDOFF_FILES)
	for check in $(HANDOFF_CHECKS); do \
	  /usr/bin/time -f "$$check %e s" -a -o $(HANDOFF_DIR)/times.txt $(MAKE) --no-print-directory $$check || exit 1; \
	done

handoff: handoff-check
	cd $(HANDOFF_DIR) && md5sum $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%) > arauca_gv.md5
	cat $(HANDOFF_DIR)/arauca_gv.md5

# the committed text views and the integration chapter, from the last handoff
views: $(HANDOFF_STAMPED) $(HANDOFF_DIR)/integration.rst
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_STAMPED) $(VIEWS_DIR)/
	cp $(HANDOFF_DIR)/integration.rst doc/integration.rst

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# the mode's full constraints are only cut into the boundary SDC, but keeping
# them keeps make from opening the slow sessions again
.SECONDARY: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/arauca_gv_%.full.sdc)

.PHONY: handoff handoff-check $(HANDOFF_CHECKS) views handoff-clean
