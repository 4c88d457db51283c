SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/arauca_gv.v
# empty keeps the RTL's own NUM_LANES
SYNTH_LANES ?=
# the flow's placed netlist after the scan swap, from SYNTH_NETLIST
PLACED_NETLIST ?= build/flow/placed/arauca_gv.v
# the netlist of the final layout, as handed off
ROUTED_NETLIST ?= build/flow/final/arauca_gv.v

SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_INCLUDES := $(foreach dir,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))' 2>/dev/null),$(wildcard $(dir)/*))
SYNTH_SCRIPTS := tools/synth.tcl tools/synth_setup.tcl constraints/arauca_gv.sdc

# rebuild by content
# A stage's stamp holds a hash of each input file and of each make variable
# that the stage reads, and is written again only when one of them changes.
# The stage depends on its stamp, so it runs again when the content of an
# input changes, not when only its date does. Every call checks the stamp,
# once the stage before it is up to date. Upstream results are listed by
# file name alone, so that another spelling of a build folder reruns nothing.
# A group (the platform's Liberty files, the flow's scripts) takes one line,
# the hash of the sorted hashes of its files, named after the variable that
# lists them. Its paths are taken relative to FLOW_HOME, which the flow
# stages hash on its own line.
#   $(call content_stamp,FILES,VARIABLES,UPSTREAM,GROUPS)
stamp_quote = '$(subst ','\'',$(1))'

define content_stamp
	@mkdir -p $(@D)
	@{ $(if $(strip $(1)),sha256sum $(1);) \
	  $(foreach file,$(3),sha256sum < $(file) | sed 's|-$$|$(notdir $(file))|';) \
	  $(foreach name,$(2),printf '%s' $(call stamp_quote,$($(name))) | sha256sum | sed 's|-$$|$$($(name))|';) \
	  $(foreach name,$(4),$(if $(strip $($(name))), \
	    sha256sum $(sort $($(name))) | sed 's|  $(FLOW_HOME)/|  |' | sha256sum | sed 's|-$$|$$($(name))|';, \
	    { echo "stamp $(@F): $(name) lists no file" >&2; false; };)) \
	  } > $@.new
	@if [ ! -e $@ ]; then \
	  echo "stamp $(@F): new"; mv $@.new $@; \
	elif cmp -s $@.new $@; then \
	  rm $@.new; \
	else \
	  echo "stamp $(@F): changed $$(diff $@ $@.new | sed -n 's/^> [0-9a-f]*  //p' | paste -sd ' ')"; \
	  mv $@.new $@; \
	fi
endef

FORCE:

.PHONY: FORCE

SYNTH_STAMPS = $(SYNTH_DIR)/stamps
SYNTH_TOOL = gatesyn
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)
SYNTH_CORES ?= 4

# platform files that the script reads, from its own setup
synth_setup = $(shell echo 'source tools/synth_setup.tcl; puts [concat $(1)]' | FLOW_HOME=$(FLOW_HOME) tclsh)
SYNTH_LIBERTY = $(call synth_setup,$$cell_libraries $$macro_libraries)
SYNTH_LEF = $(call synth_setup,$$tech_lef $$cell_lefs $$macro_lefs)

$(SYNTH_STAMPS)/synth: FORCE
	$(call content_stamp,design.json $(SYNTH_SOURCES) $(SYNTH_INCLUDES) $(SYNTH_SCRIPTS),SYNTH_LANES SYNTH_CORES SYNTH_VERSION,,SYNTH_LIBERTY SYNTH_LEF)

# A failed run takes its netlist away, so that the next call runs again.
$(SYNTH_NETLIST): $(SYNTH_STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["+incdir+" + i for i in d["inc"]]))' \
	  > $(SYNTH_DIR)/files.txt
	SYNTH_CORES=$(SYNTH_CORES) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.txt $(SYNTH_LANES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || { rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/vt.txt

synth: $(SYNTH_NETLIST)

# eqcheck exits 0 only on a proof, and 2 (no answer) fails like 1
equiv-synth: $(SYNTH_NETLIST)
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq $(SYNTH_DIR)/reference.v $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	cd $(realpath $(SYNTH_DIR))/eq && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq/run.log

# The placed netlist is proved against the synthesized one, which the step
# above proves against the RTL. Each step takes under a minute at two lanes,
# while a direct proof of a four-lane placed netlist from the RTL was still
# open after ten minutes.
equiv-placed: equiv-synth
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq_placed $(SYNTH_NETLIST) $(PLACED_NETLIST) - scan
	cd $(realpath $(SYNTH_DIR))/eq_placed && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq_placed/run.log

# The routed netlist is proved against the placed one, so the chain reaches
# the hand-off from the RTL. Only the clock trees, repair buffers and sized or
# remapped gates differ, and the step takes seconds. It covers the multiplier
# registers that the sign-off's own comparison with the RTL leaves to random
# cycles.
equiv-routed: equiv-placed
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq_routed $(PLACED_NETLIST) $(ROUTED_NETLIST) - scan
	cd $(realpath $(SYNTH_DIR))/eq_routed && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq_routed/run.log

.PHONY: synth equiv-synth equiv-placed equiv-routed
