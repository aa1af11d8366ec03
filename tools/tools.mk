# Tool commands

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)

SIM := poppy
SIM_FLAGS := sim

EQUIV := eqcheck

# Synthesize one level: $(call synthesize,LEVEL,RTL_FILES)
define synthesize
mkdir -p $(BUILD)/$(1)
LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(2)" \
  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
grep -E "FLOW-040|^cells|^area|^worst slack" $(BUILD)/$(1)/synth.log
endef

# Run one layout stage script on a level: $(call layout,LEVEL,STAGE)
define layout
mkdir -p $(BUILD)/$(1)
LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) THREADS=$(THREADS) \
  $(PNR) $(PNR_FLAGS) -log $(BUILD)/$(1)/$(2).log flow/lib/$(2).tcl \
  | grep --line-buffered -E "^flow:|ERROR" \
  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# Simulation targets
include tools/sim.mk
