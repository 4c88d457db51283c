# Hand-off views of the routed block, written by flow/write_views.tcl in laypnr
# sessions through the flow's run target. Include it after tools/flow.mk.

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_DB      ?= $(FLOW_FINAL)/arauca_gv.odb
HANDOFF_SPEF    ?= $(FLOW_FINAL)/arauca_gv.spef
HANDOFF_MODES    = func shift capture bist jtag
HANDOFF_CORNERS  = slow fast

HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arauca_gv_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/arauca_gv_$(mode).sdc)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,arauca_gv.gds arauca_gv.lef arauca_gv.v arauca_gv.spef) \
	$(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/arauca_gv_chains.json \
	$(HANDOFF_DIR)/integration.rst $(HANDOFF_DIR)/interface.rst

HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_SPEF) flow/write_views.tcl constraints/arauca_gv.sdc

# The session's own work folder keeps its logs out of the flow's.
HANDOFF_MAKE = $(FLOW_MAKE) WORK_HOME=$(abspath $(HANDOFF_DIR)/work) \
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	run RUN_SCRIPT=$(abspath flow/write_views.tcl)

HANDOFF_LOGS = $(HANDOFF_DIR)/work/logs/asap7/arauca_gv/base

# session: mode, corner, views, log name
define handoff_session
	mkdir -p $(HANDOFF_DIR)
	/usr/bin/time -f '$(4) %e s' -a -o $(HANDOFF_DIR)/times.txt \
	  $(HANDOFF_MAKE) TIMING_MODE=$(1) CORNERS=$(2) HANDOFF_VIEWS='$(3)' RUN_LOG_NAME_STEM=views_$(4) > /dev/null \
	  || { tail -20 $(HANDOFF_LOGS)/views_$(4).log; exit 1; }
endef

# the slow session also writes the mode's SDC
$(HANDOFF_DIR)/arauca_gv_%_slow.lib $(HANDOFF_DIR)/arauca_gv_%.sdc: $(HANDOFF_INPUTS)
	$(call handoff_session,$*,slow,sdc lib,$*_slow)

$(HANDOFF_DIR)/arauca_gv_%_fast.lib: $(HANDOFF_INPUTS)
	$(call handoff_session,$*,fast,lib,$*_fast)

$(HANDOFF_DIR)/arauca_gv.lef $(HANDOFF_DIR)/arauca_gv.v &: $(HANDOFF_INPUTS)
	$(call handoff_session,func,slow,lef verilog,physical)

$(HANDOFF_DIR)/arauca_gv.gds: $(FLOW_FINAL)/arauca_gv.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/arauca_gv.spef: $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/arauca_gv_chains.json: $(FLOW_FINAL)/arauca_gv.def scripts/write_chains.py
	mkdir -p $(@D)
	python3 scripts/write_chains.py $< -o $@ > $(HANDOFF_DIR)/chains.txt

$(HANDOFF_DIR)/%.rst: doc/%.rst
	mkdir -p $(@D)
	cp $< $@

# The LEF's pins must match the routed DEF's ports, and each fast view must
# be faster than its slow view.
handoff-check: $(HANDOFF_FILES)
	python3 scripts/check_views.py pins $(HANDOFF_DIR)/arauca_gv.lef $(FLOW_FINAL)/arauca_gv.def \
	  | tee $(HANDOFF_DIR)/check.txt
	for mode in $(HANDOFF_MODES); do \
	  echo "$$mode:"; \
	  python3 scripts/check_views.py corners $(HANDOFF_DIR)/arauca_gv_$${mode}_slow.lib \
	    $(HANDOFF_DIR)/arauca_gv_$${mode}_fast.lib || exit 1; \
	done | tee -a $(HANDOFF_DIR)/check.txt

handoff: handoff-check
	cd $(HANDOFF_DIR) && md5sum $(notdir $(HANDOFF_FILES)) > arauca_gv.md5
	cat $(HANDOFF_DIR)/arauca_gv.md5

handoff-clean:
	rm -rf $(HANDOFF_DIR)

.PHONY: handoff handoff-check handoff-clean
