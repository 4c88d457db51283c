SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

CONFIG := signoff/arauca_gv.toml
BUILD := build
# Jobs of the sign-off command. Its faults check builds one bench a job, of
# about 2.3 GB each since each test got a process of its own (up to 9.7 GB
# before, and 47.9 GB in all at 4 jobs).
SIGNOFF_CORES ?= 4
# --record after a change that moves the main figures, --release for a release
SIGNOFF_FLAGS ?=

include tools/synth.mk
include tools/flow.mk
include tools/handoff.mk
include tools/scan.mk
include tools/sim.mk
include tools/mutant_proofs.mk
include tools/timing.mk

PLACED_DEF = $(FLOW_RESULTS)/3_5_place_dp.def

help:
	@echo "make bench        lock, design and testbench checks"
	@echo "make mutants      mutation run of the testbench"
	@echo "make mutant-proofs  equivalence of each mutant in tests/mutants with the RTL"
	@echo "make mutant-invariants  the invariant of each surviving mutant (formal/) proved on the RTL"
	@echo "make mutant-miters  each surviving mutant against the RTL in a two-design miter"
	@echo "make synth        synthesis (build/synth)"
	@echo "make flow-place   floorplan, grid, scan, spares and placement (build/flow)"
	@echo "make flow-route   clock tree, routing, fill and GDS (build/flow/final)"
	@echo "make early        constraints and taps on the placed layout"
	@echo "make check-place  floorplan and chain targets on the placed layout"
	@echo "make model-selftest  the reference model's own test cases"
	@echo "make four-state   reset check in four states on the RTL (NETLIST=... for a netlist)"
	@echo "make netlist-bist BIST and TAP run of the testbench on a netlist"
	@echo "make handoff      hand-off views of the routed block (build/handoff)"
	@echo "make ci           every check that runs on a landing"
	@echo "make signoff      the block from RTL to GDS, the whole sign-off run and the project's own checks"

# function checks
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff/mutants

bench-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench_ci

# Surviving mutants: the invariant that keeps each one equal to the RTL,
# proved on the RTL, and a two-design miter of a mutant with the RTL. The
# fault runs plant the BIST race of R19 back and a reading flag without reset
# under the invariants, and an inverted job-done event into the miter, and
# each must fail.
MUTANT_INVARIANTS := $(basename $(notdir $(wildcard formal/*.sv)))
MUTANT_PROOF_S ?= 1800

mutant-invariant-%:
	MUTANT_CUT_DATA=1 MUTANT_ENGINE="smtbmc yices" MUTANT_DEPTH=3 \
	  scripts/mutant_invariant.sh $* $(BUILD)/formal/$* $(MUTANT_PROOF_S)

mutant-invariants: $(addprefix mutant-invariant-,$(MUTANT_INVARIANTS))

# the property-directed search finds a trace from reset for each planted fault
mutant-invariant-fault:
	if MUTANT_CUT_DATA=1 scripts/mutant_invariant.sh held_data $(BUILD)/formal/fault_bist_race \
	  $(MUTANT_PROOF_S) tests/faults/bist_race.patch; then exit 1; else test $$? -eq 1; fi
	if MUTANT_CUT_DATA=1 scripts/mutant_invariant.sh discard_reset $(BUILD)/formal/fault_reading \
	  $(MUTANT_PROOF_S) tests/faults/reading_reset.patch; then exit 1; else test $$? -eq 1; fi

mutant-miter-%:
	MUTANT_CUT_DATA=1 scripts/mutant_miter.sh tests/mutants/$*.patch $(BUILD)/formal/miter_$* $(MUTANT_PROOF_S)

mutant-miters: $(addprefix mutant-miter-,$(MUTANT_NAMES))

mutant-miter-fault:
	if MUTANT_CUT_DATA=1 scripts/mutant_miter.sh tests/faults/miter_event.patch $(BUILD)/formal/miter_fault \
	  $(MUTANT_PROOF_S); then exit 1; else test $$? -eq 1; fi

# layout checks before routing
early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-place:
	python3 scripts/check_floorplan.py $(PLACED_DEF)
	python3 scripts/check_chains.py $(PLACED_DEF)

ci: bench-ci
	$(MAKE) model-selftest
	$(MAKE) four-state
	$(MAKE) synth
	$(MAKE) flow-place
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) check-place

# the whole block from a clean checkout, then the sign-off command and the
# project's own measurements of what it does not judge
FINAL_DEF = $(FLOW_FINAL)/arauca_gv.def
FINAL_NETLIST = $(FLOW_FINAL)/arauca_gv.v

# the committed bump sources must be the ones of the layout just built
flow-bumps-check:
	mkdir -p $(BUILD)/flow
	python3 scripts/bump_sources.py $(FINAL_DEF) -o $(BUILD)/flow/power.toml
	cmp $(BUILD)/flow/power.toml signoff/arauca_gv.power.toml \
	  || { echo "signoff/arauca_gv.power.toml is not the layout's: run make flow-bumps"; exit 1; }

signoff:
	$(MAKE) synth
	$(MAKE) flow-place
	$(MAKE) flow-route
	$(MAKE) equiv-routed
	$(MAKE) flow-bumps-check
	$(MAKE) flow-clocks
	$(MAKE) flow-figures
	$(MAKE) scan-check SCAN_DEF=$(FINAL_DEF)
	$(MAKE) scan-chains scan-sim SCAN_DB=$(FLOW_FINAL)/arauca_gv.odb SCAN_DEF=$(FINAL_DEF)
	$(MAKE) four-state NETLIST=$(FINAL_NETLIST)
	$(MAKE) netlist-bist NETLIST=$(FINAL_NETLIST)
	$(MAKE) handoff
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/arauca_gv
	$(MAKE) timing-record TIMING_SIGNOFF_RUN=arauca_gv

.PHONY: help bench mutants bench-ci early check-place ci signoff flow-bumps-check mutant-invariants \
	mutant-invariant-fault mutant-miters mutant-miter-fault
