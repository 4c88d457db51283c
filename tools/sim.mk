SIM_DIR   ?= build/sim
SIM_RTL   ?= rtl
SIM_SEED  ?= 1
FLOW_HOME ?= /opt/orfs/flow
NETLIST   ?=

# A design that leaves X behind slows the simulator by an order of magnitude
# and can run on to the watchdog of the bench, so each run is cut off after
# SIM_TIMEOUT seconds and then fails.
SIM_TIMEOUT ?= 600

# Poppy runs in four states, and every register and memory starts at X.
# -nospecify leaves the cells without delays. Poppy settles a clock tree before
# the flops behind it take their data, so a flop deeper in a tree never sees its
# neighbour's new value. This held for twelve flops in a chain, each one buffer
# or clock gate deeper than the last. Check it again before another simulator
# takes over these runs.
SIM_POPPY = poppy sim --seed $(SIM_SEED) --threads 4 -nospecify --timescale 1ns/1ps

SIM_BENCH := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"] + ["+incdir+" + i for i in b["inc"]]))' 2>/dev/null)

# reset check on the RTL, or on NETLIST when it is given
FOUR_STATE_DIR = $(SIM_DIR)/four_state_$(if $(NETLIST),netlist,rtl)

four-state:
	FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh $(FOUR_STATE_DIR) $(or $(NETLIST),$(SIM_RTL))
	scan_out=zero; \
	if [ -n "$(NETLIST)" ] && grep -q 'scan_in\[' $(NETLIST); then scan_out=free; fi; \
	/usr/bin/time -f '%e s' -o $(FOUR_STATE_DIR)/time.txt \
	  timeout $(SIM_TIMEOUT) $(SIM_POPPY) -f $(FOUR_STATE_DIR)/design.f tests/four_state_tb.sv --top four_state_tb +scan_out=$$scan_out \
	  > $(FOUR_STATE_DIR)/run.log 2>&1 \
	  || { grep -v 'warning' $(FOUR_STATE_DIR)/run.log | tail -30; cat $(FOUR_STATE_DIR)/time.txt; exit 1; }
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log || { tail -30 $(FOUR_STATE_DIR)/run.log; exit 1; }
	grep -v 'warning' $(FOUR_STATE_DIR)/run.log
	cat $(FOUR_STATE_DIR)/time.txt

# the bench's BIST runs on a netlist, the routed one unless NETLIST is given
BIST_NETLIST = $(or $(NETLIST),build/flow/final/arauca_gv.v)
BIST_DIR = $(SIM_DIR)/netlist_bist
BIST_TESTS = bist_tap bist_faults

netlist-bist:
	FLOW_HOME=$(FLOW_HOME) scripts/four_state.sh $(BIST_DIR) $(BIST_NETLIST)
	for test in $(BIST_TESTS); do \
	  log=$(BIST_DIR)/$$test.log; \
	  /usr/bin/time -f '%e s' -o $(BIST_DIR)/$$test.time \
	    timeout $(SIM_TIMEOUT) $(SIM_POPPY) -f $(BIST_DIR)/design.f $(SIM_BENCH) --top arauca_gv_tb +test=$$test \
	    > $$log 2>&1 \
	    || { grep -v 'warning' $$log | tail -30; cat $(BIST_DIR)/$$test.time; exit 1; }; \
	  grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	    || { grep -v 'warning' $$log | tail -30; exit 1; }; \
	  grep -E '^\[|^FIGURE|^BENCH' $$log; \
	  echo "$$test: $$(cat $(BIST_DIR)/$$test.time)"; \
	done

# the reference model's self-test; MODEL_SELFTEST_PKG puts another copy of
# the model under it
MODEL_SELFTEST_PKG ?= tb/agv_model_pkg.sv
MODEL_SELFTEST_DIR = $(SIM_DIR)/model_selftest

model-selftest:
	mkdir -p $(MODEL_SELFTEST_DIR)
	timeout $(SIM_TIMEOUT) $(SIM_POPPY) $(MODEL_SELFTEST_PKG) tests/model_selftest.sv --top model_selftest \
	  > $(MODEL_SELFTEST_DIR)/run.log 2>&1 \
	  || { grep -v 'warning' $(MODEL_SELFTEST_DIR)/run.log | tail -30; exit 1; }
	grep -q '^model self-test passed' $(MODEL_SELFTEST_DIR)/run.log && ! grep -q '^FAIL' $(MODEL_SELFTEST_DIR)/run.log \
	  || { grep -v 'warning' $(MODEL_SELFTEST_DIR)/run.log | tail -30; exit 1; }
	grep -v 'warning' $(MODEL_SELFTEST_DIR)/run.log | tail -3

.PHONY: four-state netlist-bist model-selftest
