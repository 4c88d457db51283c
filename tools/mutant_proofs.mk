# Equivalence of each mutant in tests/mutants/ with the RTL, from a reset of
# all three domains. The golden is gatesyn's word-level reference of the
# unchanged RTL, and the candidate is the patched RTL in Yosys's gate cells.

MUTANT_DIR     ?= $(BUILD)/mutant_proofs
MUTANT_PATCH_DIR ?= tests/mutants
MUTANT_PATCHES := $(wildcard $(MUTANT_PATCH_DIR)/*.patch)
MUTANT_NAMES   := $(basename $(notdir $(MUTANT_PATCHES)))
MUTANT_WALL_S  ?= 3600
MUTANT_THREADS ?= 4
MUTANT_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS     = $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(MUTANT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(MUTANT_LIB_DIR)/fakeram_256x64.lib $(MUTANT_LIB_DIR)/fakeram7_256x32.lib \
	$(MUTANT_LIB_DIR)/fakeregfile_64x64.lib

$(MUTANT_DIR)/golden/reference.v: $(SYNTH_SOURCES)
	mkdir -p $(MUTANT_DIR)/golden
	gatesyn ref --top arauca_gv $(addprefix --lib ,$(MUTANT_LIBS)) --all-boxes \
	  -o $@ --findings $@.findings $(SYNTH_SOURCES) > $(MUTANT_DIR)/golden/ref.log 2>&1

# mode reset compares both designs after the reset with registers free, so a
# register that never shows at the ports may differ. x bits of the reference
# (a read past the end of the tracker's model words) may take any value.
mutant-proof-%: $(MUTANT_DIR)/golden/reference.v
	FLOW_HOME=$(FLOW_HOME) scripts/mutant_netlist.sh $(MUTANT_PATCH_DIR)/$*.patch $(MUTANT_DIR)/$*
	rm -rf $(MUTANT_DIR)/$*/eq && mkdir -p $(MUTANT_DIR)/$*/eq/in
	cp $(MUTANT_DIR)/golden/reference.v $(MUTANT_DIR)/golden/reference.v.boxes $(MUTANT_DIR)/$*/candidate.v \
	  $(MUTANT_DIR)/$*/eq/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'arauca_gv'"; \
	  echo "verilog_design2_top: 'arauca_gv'"; \
	  separator=""; printf "liberty_files: ["; \
	  for lib in $(abspath $(MUTANT_LIBS)); do printf "%s'%s'" "$$separator" "$$lib"; separator=", "; done; \
	  echo "]"; \
	  echo "mode: reset"; \
	  echo "reset: {core_rst_n: 0, fab_rst_n: 0, trst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  echo "clock: ['core_clk', 'fab_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; } > $(MUTANT_DIR)/$*/eq/job.yaml
	cd $(realpath $(MUTANT_DIR))/$*/eq && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(MUTANT_DIR)/$*/eq/run.log

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_NAMES))

.PHONY: mutant-proofs
