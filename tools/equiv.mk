# Equivalence checks

EQUIV_WALL_S := 900

# Prove the last netlist of each level equal to its RTL: equiv-cache, equiv-home, equiv-top
define equiv_rules
equiv-$(1):
	BUILD=$(BUILD) RTL_DIR=$(RTL_DIR) THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  ROUTER="$(PNR) $(PNR_FLAGS)" SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	  tclsh tools/equiv.tcl fdb_$(1)
.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
