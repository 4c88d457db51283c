# Chain description, chain check and scan shift simulation of a stitched
# layout. The defaults take the placed database of FLOW_WORK; the routed one
# is given as SCAN_DB=build/flow/final/arauca_gv.odb and SCAN_DEF to match.

SCAN_DIR    ?= build/scan
SCAN_ROUTER ?= /usr/local/bin/laypnr
SCAN_DB     ?= $(FLOW_RESULTS)/3_5_place_dp.odb
SCAN_DEF    ?= $(SCAN_DB:.odb=.def)
SCAN_NETLIST = $(SCAN_DIR)/arauca_gv.v

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(SCAN_DIR)
	echo "read_db $(abspath $<); write_verilog $(abspath $@)" > $(SCAN_DIR)/write_netlist.tcl
	$(SCAN_ROUTER) -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1

$(SCAN_DIR)/chains.json: $(SCAN_DEF) scripts/write_chains.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/write_chains.py $< -o $@

scan-chains: $(SCAN_DIR)/chains.json

scan-check: $(SCAN_DEF)
	python3 scripts/check_chains.py $<

# -nospecify leaves the cells without delays, so scan_shift_sim.py gives the
# flops and latches their own clock-to-output delay
scan-sim: $(SCAN_NETLIST) $(SCAN_DIR)/chains.json
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_DIR)/chains.json --out $(SCAN_DIR)/sim
	poppy sim -f $(SCAN_DIR)/sim/files.f --top scan_shift_tb -nospecify --threads 4 > $(SCAN_DIR)/sim/run.log 2>&1 \
	  || { grep -v warning $(SCAN_DIR)/sim/run.log | tail -30; exit 1; }
	grep -E '^chain|passed' $(SCAN_DIR)/sim/run.log

.PHONY: scan-chains scan-check scan-sim
