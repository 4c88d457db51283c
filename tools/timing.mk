# Timing record of the routed block, with one laypnr session for each mode and
# corner through the flow's run target and one table of them all. FLOW_MAKE
# and FLOW_FINAL come from flow.mk.

TIMING_DB        ?= $(FLOW_FINAL)/arauca_gv.odb
TIMING_SPEF_SLOW ?= $(FLOW_FINAL)/arauca_gv.spef
TIMING_SPEF_FAST ?= $(FLOW_FINAL)/arauca_gv.spef
TIMING_OUT       ?= $(BUILD)/timing
TIMING_MODES     ?= func shift capture bist jtag
TIMING_CORNERS    = slow fast

# A sign-off run's own extraction, SS.spef and FF.spef, replaces the flow's
# where TIMING_SIGNOFF_RUN names the run's folder under build/signoff.
ifneq ($(TIMING_SIGNOFF_RUN),)
TIMING_SPEF_SLOW = $(BUILD)/signoff/$(TIMING_SIGNOFF_RUN)/parasitics/SS.spef
TIMING_SPEF_FAST = $(BUILD)/signoff/$(TIMING_SIGNOFF_RUN)/parasitics/FF.spef
endif

TIMING_DUMPS = $(TIMING_OUT)/dumps

# The flow's own work folder is left alone: the run target writes its logs
# under TIMING_OUT, and CORNERS on the command line keeps one corner.
timing-record:
	rm -rf $(TIMING_DUMPS)
	mkdir -p $(TIMING_DUMPS)
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    if [ $$corner = slow ]; then spef=$(abspath $(TIMING_SPEF_SLOW)); else spef=$(abspath $(TIMING_SPEF_FAST)); fi; \
	    $(FLOW_MAKE) WORK_HOME=$(abspath $(TIMING_OUT))/work TIMING_MODE=$$mode CORNERS=$$corner \
	      TIMING_DB=$(abspath $(TIMING_DB)) TIMING_SPEF=$$spef TIMING_DUMPS=$(abspath $(TIMING_DUMPS)) \
	      run RUN_SCRIPT=$(abspath scripts/timing_record.tcl) RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	      > /dev/null || echo "timing session $$mode $$corner failed"; \
	  done; \
	done
	python3 scripts/timing_record.py $(TIMING_DUMPS) --modes '$(TIMING_MODES)' -o $(TIMING_OUT)/timing.rst
	cat $(TIMING_OUT)/timing.rst

.PHONY: timing-record
