SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/arauca_gv.v
# empty keeps the RTL's own NUM_LANES
SYNTH_LANES ?=
# the flow's placed netlist after the scan swap, from the 1.2 netlist
PLACED_NETLIST ?= build/flow/placed/arauca_gv.v
# the routed netlist of release 1.2, and that of the final layout, as handed off
START_NETLIST ?= build/flow/start/arauca_gv.v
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

# The netlist of release 1.2, which the layout of 1.3 keeps. It is the RTL
# of 1.2, that is today's with the TAP of flow/base_r1_2, synthesized as
# then, and it must match the hashes of that release: a changed source,
# script or tool fails here rather than moving the base layout.
BASE_DIR      ?= build/base
BASE_NETLIST  := $(BASE_DIR)/arauca_gv.v
BASE_SOURCES  := $(patsubst rtl/agv_tap.sv,flow/base_r1_2/agv_tap.sv,$(SYNTH_SOURCES))
BASE_CORES     = 4

$(BASE_DIR)/stamps/synth: FORCE
	$(call content_stamp,design.json $(BASE_SOURCES) $(SYNTH_INCLUDES) $(SYNTH_SCRIPTS) flow/base_r1_2/sources.sha256 flow/base_r1_2/netlist.sha256,SYNTH_LANES BASE_CORES SYNTH_VERSION,,SYNTH_LIBERTY SYNTH_LEF)

$(BASE_NETLIST): $(BASE_DIR)/stamps/synth
	sha256sum --quiet -c flow/base_r1_2/sources.sha256
	mkdir -p $(BASE_DIR)
	printf '%s\n' $(BASE_SOURCES) > $(BASE_DIR)/files.txt
	SYNTH_CORES=$(BASE_CORES) $(SYNTH_TOOL) tools/synth.tcl $(BASE_DIR) $(BASE_DIR)/files.txt $(SYNTH_LANES) > $(BASE_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(BASE_DIR)/synth.log; exit 1; }
	cd $(BASE_DIR) && sha256sum -c $(CURDIR)/flow/base_r1_2/netlist.sha256 || { rm -f arauca_gv.v; exit 1; }

base-synth: $(BASE_NETLIST)

# eqcheck exits 0 only on a proof, and 2 (no answer) fails like 1
equiv-synth: $(SYNTH_NETLIST)
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq $(SYNTH_DIR)/reference.v $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	cd $(realpath $(SYNTH_DIR))/eq && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq/run.log

# the 1.2 netlist against the 1.2 RTL, which its synthesis wrote beside it
equiv-base: $(BASE_NETLIST)
	tclsh tools/eqcheck_job.tcl $(BASE_DIR)/eq $(BASE_DIR)/reference.v $(BASE_NETLIST) $(BASE_DIR)/stages
	cd $(realpath $(BASE_DIR))/eq && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(BASE_DIR)/eq/run.log

# The placed netlist is proved against the 1.2 netlist, which the step
# above proves against its RTL. Each step takes under a minute at two lanes,
# while a direct proof of a four-lane placed netlist from the RTL was still
# open after ten minutes.
equiv-placed: equiv-base
	tclsh tools/eqcheck_job.tcl $(BASE_DIR)/eq_placed $(BASE_NETLIST) $(PLACED_NETLIST) - scan
	cd $(realpath $(BASE_DIR))/eq_placed && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(BASE_DIR)/eq_placed/run.log

# The routed 1.2 netlist is proved against the placed one. Only the clock
# trees, repair buffers and sized or remapped gates differ, and the step
# takes seconds. It covers the multiplier registers that the sign-off's own
# comparison with the RTL leaves to random cycles.
equiv-routed: equiv-placed
	tclsh tools/eqcheck_job.tcl $(BASE_DIR)/eq_routed $(PLACED_NETLIST) $(START_NETLIST) - scan
	cd $(realpath $(BASE_DIR))/eq_routed && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(BASE_DIR)/eq_routed/run.log

# The netlist of the metal-only change against the synthesized 1.3 RTL,
# which equiv-synth proves against that RTL, so the chain reaches the
# hand-off from the RTL of 1.3.
equiv-eco: equiv-synth
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq_eco $(SYNTH_NETLIST) $(ROUTED_NETLIST) - scan
	cd $(realpath $(SYNTH_DIR))/eq_eco && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq_eco/run.log

# The routed 1.2 netlist against the synthesized 1.3 RTL must differ in the
# two IDCODE bits and nowhere else (about 6 minutes).
equiv-eco-fault: $(SYNTH_NETLIST)
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq_eco_fault $(SYNTH_NETLIST) $(START_NETLIST) - scan
	cd $(realpath $(SYNTH_DIR))/eq_eco_fault && if eqcheck --config job.yaml > run.log 2>&1; then exit 1; else test $$? -eq 1; fi
	grep -h 'Verdict: NOT-EQUIVALENT' $(SYNTH_DIR)/eq_eco_fault/run.log
	grep -h 'points that differ' $(SYNTH_DIR)/eq_eco_fault/run.log \
	  | grep -q 'differ, with registers paired by name or behaviour (2): u_tap.dr_shift\[28\]$$_DFFE_PN0P_:data, u_tap.dr_shift\[29\]$$_DFFE_PN0P_:data$$'

.PHONY: synth base-synth equiv-synth equiv-base equiv-placed equiv-routed equiv-eco equiv-eco-fault
