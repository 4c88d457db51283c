SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/arauca_gv.v
# empty keeps the RTL's own NUM_LANES
SYNTH_LANES ?=
# the flow's placed netlist after the scan swap, from SYNTH_NETLIST
PLACED_NETLIST ?= build/flow/placed/arauca_gv.v

SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_SCRIPTS := tools/synth.tcl tools/synth_setup.tcl constraints/arauca_gv.sdc

$(SYNTH_DIR)/files.txt: design.json
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + ["+incdir+" + i for i in d["inc"]]))' > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/files.txt $(SYNTH_SOURCES) $(SYNTH_SCRIPTS)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.txt $(SYNTH_LANES) > $(SYNTH_DIR)/synth.log 2>&1
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/vt.txt

synth: $(SYNTH_NETLIST)

# eqcheck exits 0 only on a proof, and 2 (no answer) fails like 1
eqcheck: $(SYNTH_NETLIST)
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq $(SYNTH_DIR)/reference.v $(SYNTH_NETLIST) $(SYNTH_DIR)/stages
	cd $(realpath $(SYNTH_DIR))/eq && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq/run.log

# The placed netlist is proved against the synthesized one, which the step
# above proves against the RTL. Each step takes under a minute at two lanes,
# while a direct proof of a four-lane placed netlist from the RTL was still
# open after ten minutes.
eqcheck-placed: eqcheck
	tclsh tools/eqcheck_job.tcl $(SYNTH_DIR)/eq_placed $(SYNTH_NETLIST) $(PLACED_NETLIST) - scan
	cd $(realpath $(SYNTH_DIR))/eq_placed && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(SYNTH_DIR)/eq_placed/run.log

.PHONY: synth eqcheck eqcheck-placed
