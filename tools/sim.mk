# Four-state simulation

# Keep the including makefile's default goal
sim_default_goal := $(.DEFAULT_GOAL)

SIM_FOURSTATE := $(BUILD)/sim/fourstate
SIM_FOURSTATE_RUN := +test=controls +period_ns=0.952

# Run the short controls run with every register starting unknown, and require the bench's
# line on the control outputs and its pass
sim-fourstate:
	mkdir -p $(SIM_FOURSTATE)
	sed 's|\$$FLOW_HOME|$(FLOW_HOME)|' tb/fdb_tb.f > $(SIM_FOURSTATE)/files.f
	$(SIM) $(SIM_FLAGS) --top-module fdb_tb --threads 4 --build-threads 4 --cache $(SIM_FOURSTATE)/cache \
	  -f $(SIM_FOURSTATE)/files.f $(SIM_FOURSTATE_RUN) > $(SIM_FOURSTATE)/controls.log 2>&1 \
	  || { tail -20 $(SIM_FOURSTATE)/controls.log; exit 1; }
	grep -E "control outputs|BENCH" $(SIM_FOURSTATE)/controls.log
	grep -E "BENCH (PASS|FAIL)" $(SIM_FOURSTATE)/controls.log | tail -1 | grep -qx "BENCH PASS"
	! grep -q "BENCH FAIL" $(SIM_FOURSTATE)/controls.log

.PHONY: sim-fourstate

# Scan shift simulation of one level's netlist, from the file list and into the log that
# scripts/scan_shift.sh gives: make sim-scan SCAN_SIM_DIR=build/scan/fdb_cache
SCAN_SIM_DIR ?= $(BUILD)/scan/fdb_cache
SCAN_SIM_THREADS ?= 2

sim-scan:
	$(SIM) $(SIM_FLAGS) --top-module scan_shift_tb --threads $(SCAN_SIM_THREADS) \
	  --build-threads $(SCAN_SIM_THREADS) --timescale 1ns/1ps --cache $(SCAN_SIM_DIR)/cache \
	  -f $(SCAN_SIM_DIR)/files.f > $(SCAN_SIM_DIR)/sim.log 2>&1 \
	  || { tail -20 $(SCAN_SIM_DIR)/sim.log; exit 1; }

.PHONY: sim-scan

.DEFAULT_GOAL := $(sim_default_goal)
