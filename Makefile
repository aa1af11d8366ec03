# Havre-FDB implementation

BUILD := build
include tools/tools.mk

LEVELS := cache home top
STAGES := floorplan pdn place cts groute route finish

# Synthesis sources of each level; the SRAM models serve simulation only
RTL_DIR ?= rtl
SHARED_RTL := $(addprefix $(RTL_DIR)/,fdb_pkg.sv fdb_clock_gate.sv fdb_reset_sync.sv fdb_sync_bit.sv fdb_ring_node.sv)
RTL_cache := $(SHARED_RTL) $(RTL_DIR)/fdb_sram_64x256.sv $(sort $(wildcard $(RTL_DIR)/fdb_cache*.sv))
RTL_home := $(SHARED_RTL) $(addprefix $(RTL_DIR)/,fdb_home_pkg.sv fdb_sram_256x128.sv fdb_sram_256x64.sv) \
  $(filter-out $(RTL_DIR)/fdb_home_pkg.sv,$(sort $(wildcard $(RTL_DIR)/fdb_home*.sv)))
RTL_top := $(RTL_cache) $(filter-out $(RTL_cache),$(RTL_home)) $(sort $(wildcard $(RTL_DIR)/fdb_top*.sv))

FLOW_COMMON := flow/lib/common.tcl flow/lib/kit.tcl

# A level's layout tool settings, which its stages may read
LAYOUT_HOOKS_cache := $(wildcard tools/hooks/fdb_cache.tcl)
LAYOUT_HOOKS_home := $(wildcard tools/hooks/fdb_home.tcl)
LAYOUT_HOOKS_top := $(wildcard tools/hooks/fdb_top.tcl)

# Level scripts that each stage reads beside its own
floorplan_READS := floorplan.tcl
pdn_READS := pdn.tcl
place_READS :=
cts_READS := clock.tcl
groute_READS := clock.tcl
route_READS := clock.tcl
finish_READS :=

floorplan_EXTRA := flow/lib/scan_swap.tcl
place_EXTRA := flow/lib/scan_stitch.tcl
cts_EXTRA := flow/lib/scan_order.tcl

# Write a content stamp only when the sum of its inputs changes
define stamp
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: all clean-levels FORCE
all: cache-place

FORCE:

# Targets of one level: LEVEL-synth, LEVEL-STAGE and LEVEL-picture
define level_rules
$(1)-synth: $(BUILD)/fdb_$(1)/synth.v
.PHONY: $(1)-synth $(1)-picture $(addprefix $(1)-,$(STAGES))

$(BUILD)/fdb_$(1)/synth.sum: FORCE $(VIEWS_$(1))
	$$(call stamp,$(RTL_$(1)) $(SYNTH_SCRIPT) flow/lib/kit.tcl flow/fdb_$(1)/setup.tcl constraints/fdb_$(1).func.sdc $(VIEWS_$(1)))

$(BUILD)/fdb_$(1)/synth.v: $(BUILD)/fdb_$(1)/synth.sum
	$$(call synthesize,fdb_$(1),$(RTL_$(1)))

$(1)-picture: $(BUILD)/fdb_$(1)/place.png $(BUILD)/fdb_$(1)/finish.png

$(BUILD)/fdb_$(1)/%.png: $(BUILD)/fdb_$(1)/%.odb flow/lib/picture.tcl
	LEVEL=fdb_$(1) LEVEL_BUILD=$(BUILD)/fdb_$(1) STAGE=$$* QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/lib/picture.tcl
	convert $(BUILD)/fdb_$(1)/$$*.full.png -resize 500x -colors 32 $$@
endef

# Targets of one stage: $(call stage_rules,LEVEL,STAGE,PREVIOUS)
define stage_rules
$(1)-$(2): $(BUILD)/fdb_$(1)/$(2).odb

$(BUILD)/fdb_$(1)/$(2).sum: $(BUILD)/fdb_$(1)/$(3) FORCE
	$$(call stamp,$(BUILD)/fdb_$(1)/$(3) flow/lib/$(2).tcl $($(2)_EXTRA) $(FLOW_COMMON) \
	  flow/fdb_$(1)/setup.tcl $(addprefix flow/fdb_$(1)/,$($(2)_READS)) $(LAYOUT_HOOKS_$(1)) \
	  constraints/fdb_$(1).func.sdc $(VIEWS_$(1)))

$(BUILD)/fdb_$(1)/$(2).odb: $(BUILD)/fdb_$(1)/$(2).sum
	$$(call layout,fdb_$(1),$(2))
endef

# Abstract views of a partition, written from its finished database with its extracted wires.
# LEVEL-views writes them again from the latest database, however far it got; the top's stages
# read them.
PARTITIONS := cache home
VIEW_CORNERS := slow fast typical
partition_views = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/fdb_$(1)/views/fdb_$(1)_$(corner).lib) \
  $(BUILD)/fdb_$(1)/views/fdb_$(1).lef
VIEWS_top := $(foreach level,$(PARTITIONS),$(call partition_views,$(level)))

# Targets of one partition's views: $(call view_rules,LEVEL)
define view_rules
$(1)-views:
	rm -f $(call partition_views,$(1))
	$$(MAKE) --no-print-directory $(call partition_views,$(1))
.PHONY: $(1)-views

$(BUILD)/fdb_$(1)/views/fdb_$(1).lef: $(BUILD)/fdb_$(1)/views/fdb_$(1)_slow.lib ;
endef

# One corner a session: $(call view_corner_rules,LEVEL,CORNER)
define view_corner_rules
$(BUILD)/fdb_$(1)/views/fdb_$(1)_$(2).lib: export VIEW_CORNER := $(2)
$(BUILD)/fdb_$(1)/views/fdb_$(1)_$(2).lib: $(BUILD)/fdb_$(1)/finish.odb flow/lib/abstract.tcl
	$$(call layout,fdb_$(1),abstract)
endef

# The top's own views are for hand-off only
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(level),$(corner)))))

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,synth.v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,pdn.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),groute,cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,groute.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),finish,route.odb)))

clean-levels:
	rm -rf $(addprefix $(BUILD)/fdb_,$(LEVELS))

# Floorplan and scan targets of every placed level
check-floorplan:
	ROUTER="$(PNR) $(PNR_FLAGS)" tclsh scripts/check_floorplan.tcl
.PHONY: check-floorplan

# Targets that sign-off does not measure, on each level's finished database, and the static
# IR drop of the levels added along each path; check-targets-bad shows every check failing
IR_REPORTS ?= $(BUILD)/signoff
IR_REPORT ?= $(BUILD)/signoff/fdb_cache/report.json
check-targets:
	ROUTER="$(PNR) $(PNR_FLAGS)" tclsh scripts/check_targets.tcl
ir-sum:
	python3 scripts/ir_sum.py $(addprefix --report-dir ,$(IR_REPORTS))
check-targets-bad:
	ROUTER="$(PNR) $(PNR_FLAGS)" BUILD=$(BUILD) IR_REPORT=$(IR_REPORT) bash scripts/targets_bad_inputs.sh
.PHONY: check-targets ir-sum check-targets-bad

# Equivalence of each level's last netlist with its RTL: equiv-cache, equiv-home, equiv-top
include tools/equiv.mk

# Tests
# The test command that CI runs
ci:
	bash scripts/ci.sh

# Show the flow-results gate failing on doctored copies of its inputs and of the pending list
flow-results-bad:
	BUILD=$(BUILD) bash scripts/flow_results_bad_inputs.sh
.PHONY: flow-results-bad

# Every run of the top-level testbench in the simulator
bench:
	bash scripts/run_bench.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

.PHONY: ci bench model



# GDS of each level, streamed from its finished DEF
PYTHON ?= $(or $(PYTHON_EXE),python3)
# The SRAMs ship no layout and stay empty black boxes; the top takes the partitions' own GDS.
KIT_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_cache := $(KIT_DIR)/lef/fakeram7_64x256.lef
MACRO_LEFS_home := $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_256x64.lef
MACRO_LEFS_top := $(BUILD)/fdb_cache/views/fdb_cache.lef $(BUILD)/fdb_home/views/fdb_home.lef
BLOCKS_top := $(BUILD)/fdb_cache/final.gds $(BUILD)/fdb_home/final.gds

define gds_rules
$(1)-gds: $(BUILD)/fdb_$(1)/final.gds
.PHONY: $(1)-gds
$(BUILD)/fdb_$(1)/final.gds: $(BUILD)/fdb_$(1)/finish.odb flow/lib/stream.py $(BLOCKS_$(1))
	$(PYTHON) flow/lib/stream.py --def $(BUILD)/fdb_$(1)/finish.def --out $$@.part --top fdb_$(1) \
	  --lyt $(KIT_DIR)/KLayout/asap7.lyt --lefs $(KIT_LEFS) $(MACRO_LEFS_$(1)) --cells $(KIT_GDS) \
	  $(if $(BLOCKS_$(1)),--blocks $(BLOCKS_$(1))) --empty 'fakeram*'
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Rev B: ECOs on rev A's finished databases, written under the name revb beside rev A's stages.
# The top moves its host stream pins to the east edge. The cache takes the hold buffers off its
# pipe request inputs, so that the top can meet 55% at them, and ships views of its own; home
# ships as it is in rev A, since neither its pins nor its budgets change.
REVB := $(BUILD)/fdb_top/revb
CACHE_REVB := $(BUILD)/fdb_cache/revb
# Views of a revision, one corner a session like rev A's: LEVEL's Liberty, LEF and view SDC
revb_views = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/fdb_$(1)/views_revb/fdb_$(1)_revb_$(corner).lib) \
  $(BUILD)/fdb_$(1)/views_revb/fdb_$(1).lef $(BUILD)/fdb_$(1)/views_revb/fdb_$(1)_revb.view.sdc
CACHE_REVB_VIEWS := $(call revb_views,cache)
VIEWS_top_revb := $(CACHE_REVB_VIEWS) $(call partition_views,home)
MACRO_LEFS_top_revb := $(BUILD)/fdb_cache/views_revb/fdb_cache.lef $(BUILD)/fdb_home/views/fdb_home.lef
BLOCKS_top_revb := $(CACHE_REVB).gds $(BUILD)/fdb_home/final.gds
top-revb: $(REVB).odb
top-revb-gds: $(REVB).gds
cache-revb: $(CACHE_REVB).odb
cache-revb-gds: $(CACHE_REVB).gds
.PHONY: top-revb top-revb-gds cache-revb cache-revb-gds

# The ECO stage of a level: $(call eco_rules,LEVEL,VIEWS)
define eco_rules
$(BUILD)/fdb_$(1)/revb.sum: $(BUILD)/fdb_$(1)/finish.odb $(2) FORCE
	$$(call stamp,$(BUILD)/fdb_$(1)/finish.odb flow/lib/eco.tcl $(FLOW_COMMON) flow/fdb_$(1)/setup.tcl \
	  flow/fdb_$(1)/clock.tcl $(LAYOUT_HOOKS_$(1)) flow/fdb_$(1)/eco_revb.tcl constraints/fdb_$(1)_revb.func.sdc $(2))

$(BUILD)/fdb_$(1)/revb.odb: $(BUILD)/fdb_$(1)/revb.sum
	LEVEL=fdb_$(1) LEVEL_BUILD=$(BUILD)/fdb_$(1) THREADS=$(THREADS) REVISION=revb \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/fdb_$(1)/revb.log flow/lib/eco.tcl \
	  | grep --line-buffered -E "^flow:|ERROR" \
	  || { tail -30 $(BUILD)/fdb_$(1)/revb.log; exit 1; }

$(BUILD)/fdb_$(1)/revb.gds: $(BUILD)/fdb_$(1)/revb.odb flow/lib/stream.py $(BLOCKS_$(1)_revb)
	$(PYTHON) flow/lib/stream.py --def $(BUILD)/fdb_$(1)/revb.def --out $$@.part --top fdb_$(1) \
	  --lyt $(KIT_DIR)/KLayout/asap7.lyt --lefs $(KIT_LEFS) $(MACRO_LEFS_$(1)_revb) --cells $(KIT_GDS) \
	  $(if $(BLOCKS_$(1)_revb),--blocks $(BLOCKS_$(1)_revb)) --empty 'fakeram*'
	mv $$@.part $$@
endef
MACRO_LEFS_cache_revb := $(MACRO_LEFS_cache)
$(eval $(call eco_rules,cache,))
$(eval $(call eco_rules,top,$(VIEWS_top_revb)))

# Rev B's port budgets in its functional constraints, which sign-off holds only to rev A's
# locked 40% at the pipe ports
check-revb-budgets: $(REVB).odb
	$(PNR) $(PNR_FLAGS) scripts/port_budgets.tcl | grep --line-buffered -E "^budgets:"
.PHONY: check-revb-budgets

# Rev B's clock tree against rev A's: every clock buffer, inverter and gate with its master,
# place and sinks, the disturbance of every level, and flat insertion and skew of both revisions
# at both corners. The partitions ship rev A's databases in rev B.
COMPARE := $(BUILD)/compare
REVB_DATABASE_cache := $(CACHE_REVB).odb
REVB_DATABASE_home := $(BUILD)/fdb_home/finish.odb
REVB_DATABASE_top := $(REVB).odb
REVB_FLAT := FLAT_NETLIST_fdb_top=$(REVB).v FLAT_SPEF_fdb_top=$(REVB).spef FLAT_REVISION=revb \
  FLAT_NETLIST_fdb_cache=$(CACHE_REVB).v FLAT_SPEF_fdb_cache=$(CACHE_REVB).spef
clock-compare: $(REVB).odb $(CACHE_REVB).odb
	@mkdir -p $(COMPARE)/a $(COMPARE)/b
	@status=0; \
	$(foreach level,$(LEVELS),for revision in a b; do \
	  database=$(BUILD)/fdb_$(level)/finish.odb; [ $$revision = b ] && database=$(REVB_DATABASE_$(level)); \
	  CLOCK_DATABASE=$$database CLOCK_OUT=$(COMPARE)/$$revision/fdb_$(level).cells \
	    $(PNR) $(PNR_FLAGS) scripts/clock_cells.tcl | grep -E "^cells:" || status=1; \
	done;) \
	for corner in slow fast; do for revision in a b; do \
	  flat=; [ $$revision = b ] && flat="$(REVB_FLAT)"; \
	  env $$flat FLAT_BUILD=$(BUILD) FLAT_OUT=$(COMPARE)/$$revision FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNER=$$corner \
	    $(PNR) $(PNR_FLAGS) -log $(COMPARE)/$$revision/clock_tree.$$corner.log scripts/clock_tree.tcl \
	    | grep -E "^flat: .*(clock tree|ERROR)" | sed "s/^/rev $$revision /"; \
	done; done; \
	tclsh scripts/clock_compare.tcl || status=1; exit $$status
clock-compare-bad:
	BUILD=$(BUILD) PNR="$(PNR) $(PNR_FLAGS)" bash scripts/revb_bad_inputs.sh
.PHONY: clock-compare clock-compare-bad

# Shift simulation through every scan chain of each level's final netlist
scan-shift:
	bash scripts/scan_shift.sh
.PHONY: scan-shift

# Flat timing of the whole block on every level's final netlist and parasitics, in each revision:
# one session for each corner and mode, then rev A's clock insertion and skew at each corner.
# Rev B reads its own cache and top with their constraints, and home as rev A ships it.
FLAT := $(BUILD)/flat
FLAT_THREADS := 2
FLAT_SOURCE_a_cache := $(BUILD)/fdb_cache/finish
FLAT_SOURCE_a_home := $(BUILD)/fdb_home/finish
FLAT_SOURCE_a_top := $(BUILD)/fdb_top/finish
FLAT_SOURCE_b_cache := $(CACHE_REVB)
FLAT_SOURCE_b_home := $(BUILD)/fdb_home/finish
FLAT_SOURCE_b_top := $(REVB)
FLAT_OUT_a := $(FLAT)
FLAT_OUT_b := $(FLAT)/revb
FLAT_REVISION_b := revb
flat_env = FLAT_BUILD=$(BUILD) FLAT_OUT=$(FLAT_OUT_$(1)) FLAT_THREADS=$(FLAT_THREADS) FLAT_REVISION=$(FLAT_REVISION_$(1)) \
  $(foreach level,$(LEVELS),FLAT_NETLIST_fdb_$(level)=$(FLAT_OUT_$(1))/inputs/fdb_$(level).v \
  FLAT_SPEF_fdb_$(level)=$(FLAT_OUT_$(1))/inputs/fdb_$(level).spef)

# Targets of one revision: $(call flat_rules,REVISION,TARGET SUFFIX,FILTER OF ITS LINES)
# The inputs are copied first, so that every session reads the same ones while a level is being
# rebuilt.
define flat_rules
flat-inputs$(2):
	@mkdir -p $(FLAT_OUT_$(1))/inputs
	@ls -l --time-style=full-iso $(foreach level,$(LEVELS),$(FLAT_SOURCE_$(1)_$(level)).v $(FLAT_SOURCE_$(1)_$(level)).spef) \
	  > $(FLAT_OUT_$(1))/inputs/sources.txt
	@$(foreach level,$(LEVELS),cp $(FLAT_SOURCE_$(1)_$(level)).v $(FLAT_OUT_$(1))/inputs/fdb_$(level).v && \
	  cp $(FLAT_SOURCE_$(1)_$(level)).spef $(FLAT_OUT_$(1))/inputs/fdb_$(level).spef && ) true

flat-timing$(2): flat-inputs$(2)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  $(call flat_env,$(1)) FLAT_CORNER=$$$$corner FLAT_MODE=$$$$mode $(PNR) $(PNR_FLAGS) \
	    -log $(FLAT_OUT_$(1))/timing.$$$$corner.$$$$mode.log scripts/flat_timing.tcl \
	    | grep --line-buffered -E "^flat:|Error" $(3) || status=1; \
	done; done; exit $$$$status
.PHONY: flat-inputs$(2) flat-timing$(2)
endef
$(eval $(call flat_rules,a,,))
$(eval $(call flat_rules,b,-revb,| sed -u "s/^/rev b /"))

clock-tree: flat-inputs
	@status=0; for corner in slow fast; do \
	  $(call flat_env,a) FLAT_CORNER=$$corner $(PNR) $(PNR_FLAGS) \
	    -log $(FLAT)/clock_tree.$$corner.log scripts/clock_tree.tcl \
	    | grep --line-buffered -E "^flat:|Error" || status=1; \
	done; exit $$status
.PHONY: clock-tree

# Hand-off views of every level: GDS, LEF, Liberty at every corner, netlist, parasitics and
# constraints. Rev B's cache keeps rev A's shift constraints, since its ECO leaves the chains alone.
HANDOFF := $(BUILD)/handoff
# Rev B's own views of the top and the cache
REVB_VIEWS := $(call revb_views,top)
define revb_view_rules
$(BUILD)/fdb_$(1)/views_revb/fdb_$(1)_revb_$(2).lib: export VIEW_CORNER := $(2)
$(BUILD)/fdb_$(1)/views_revb/fdb_$(1)_revb_$(2).lib: export REVISION := revb
$(BUILD)/fdb_$(1)/views_revb/fdb_$(1)_revb_$(2).lib: $(BUILD)/fdb_$(1)/revb.odb flow/lib/abstract.tcl $(3)
	$$(call layout,fdb_$(1),abstract)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call revb_view_rules,top,$(corner),$(VIEWS_top_revb))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call revb_view_rules,cache,$(corner),)))
$(BUILD)/fdb_top/views_revb/fdb_top.lef $(BUILD)/fdb_top/views_revb/fdb_top_revb.view.sdc: $(BUILD)/fdb_top/views_revb/fdb_top_revb_slow.lib ;
$(BUILD)/fdb_cache/views_revb/fdb_cache.lef $(BUILD)/fdb_cache/views_revb/fdb_cache_revb.view.sdc: $(BUILD)/fdb_cache/views_revb/fdb_cache_revb_slow.lib ;
cache-revb-views: $(CACHE_REVB_VIEWS)
top-revb-views: $(REVB_VIEWS)
.PHONY: top-revb-views cache-revb-views

handoff: $(foreach level,$(LEVELS),$(BUILD)/fdb_$(level)/final.gds $(call partition_views,$(level))) $(REVB).gds $(REVB_VIEWS) \
  $(CACHE_REVB).gds $(CACHE_REVB_VIEWS)
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/fdb_$$level && \
	  cp $(BUILD)/fdb_$$level/final.gds $(HANDOFF)/fdb_$$level/fdb_$$level.gds && \
	  cp $(BUILD)/fdb_$$level/finish.v $(HANDOFF)/fdb_$$level/fdb_$$level.v && \
	  cp $(BUILD)/fdb_$$level/finish.spef $(HANDOFF)/fdb_$$level/fdb_$$level.spef && \
	  cp constraints/fdb_$$level.func.sdc constraints/fdb_$$level.shift.sdc $(HANDOFF)/fdb_$$level/ || exit 1; \
	done
	for level in $(LEVELS); do \
	  cp $(BUILD)/fdb_$$level/views/fdb_$$level.lef $(BUILD)/fdb_$$level/views/fdb_$$level.view.sdc \
	    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/fdb_$$level/views/fdb_$$level\_$(corner).lib) \
	    $(HANDOFF)/fdb_$$level/ || exit 1; \
	done
	for level in top cache; do \
	  folder=$(HANDOFF)/fdb_$${level}_revb; mkdir -p $$folder && \
	  for kind in gds v spef; do cp $(BUILD)/fdb_$$level/revb.$$kind $$folder/fdb_$$level.$$kind || exit 1; done; \
	  shift=constraints/fdb_$${level}_revb.shift.sdc; [ -f $$shift ] || shift=constraints/fdb_$$level.shift.sdc; \
	  cp constraints/fdb_$${level}_revb.func.sdc $$shift $$folder/ || exit 1; \
	done
	cp $(REVB_VIEWS) $(HANDOFF)/fdb_top_revb/
	cp $(CACHE_REVB_VIEWS) $(HANDOFF)/fdb_cache_revb/
	# The shell creates MANIFEST before find runs, so it would list itself as an empty file
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs md5sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
.PHONY: handoff

# Sign-off of every level and of rev B's cache and top, then the project's own checks. A
# partition's run holds 8 to 10 GB in its main process and about 3 GB in each timing job, and a
# top's 13 to 15 GB, with its jobs on top. Three partition runs side by side at five jobs each,
# and then two at seven jobs each, ran out of this machine's 47 GB. So the partitions' runs go
# two at a time at four jobs each, and each top's alone at ten jobs. The top's run reads the
# partitions' reports for its levels, power and IR checks, so it starts after them. A run reads
# the GDS and views that this builds. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv.
SIGNOFF_JOBS_PARTITION := 4
SIGNOFF_JOBS_TOP := 10
SIGNOFF_FLAGS :=
SIGNOFF_CONFIGS := cache home cache_revb top top_revb
OWN_CHECKS := check-floorplan check-targets scan-shift flat-timing flat-timing-revb clock-tree sim-fourstate \
  ir-sum check-revb-budgets clock-compare
# The runs and the checks stand on lines of their own, since make -n runs every line that calls
# make, and the runs would otherwise start.
signoff: $(foreach level,$(LEVELS),$(BUILD)/fdb_$(level)/final.gds) $(CACHE_REVB).gds $(CACHE_REVB_VIEWS) $(REVB).gds
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/failed
	@$(MAKE) --no-print-directory -j 2 $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) || echo "own checks" >> $(BUILD)/signoff/failed
	@if [ -s $(BUILD)/signoff/failed ]; then echo "signoff: failed: $$(paste -sd, $(BUILD)/signoff/failed)"; exit 1; fi
.PHONY: signoff

# One sign-off run, which notes a failure and lets the others go on:
# $(call signoff_run_rules,CONFIG,JOBS,RUNS BEFORE IT)
# The five runs take longer than one working session on this machine, so a make signoff that
# was stopped can be started again in the same checkout and build. A run that passed on the
# commit now checked out, with no change in the tree, is kept: its commit is written beside
# its report once it passes, and the report must still be there. Any other run starts again.
# The figures that --record adds to runs/signoff.csv do not count as a change.
define signoff_run_rules
signoff-run-$(1): $(addprefix signoff-run-,$(3))
	@mkdir -p $(BUILD)/signoff
	@commit=$$$$(git rev-parse HEAD); \
	if [ -n "$$$$(git status --porcelain -- . ':!runs/signoff.csv')" ]; then commit=changed; fi; \
	if [ "$$$$commit" != changed ] && [ -s $(BUILD)/signoff/fdb_$(1)/report.json ] && \
	    [ "$$$$(cat $(BUILD)/signoff/fdb_$(1).passed 2>/dev/null)" = "$$$$commit" ]; then \
	  echo "signoff: fdb_$(1) passed on commit $$$$commit in this build, and is kept"; \
	else \
	  rm -f $(BUILD)/signoff/fdb_$(1).passed; \
	  echo "signoff run signoff/fdb_$(1).toml -j $(2) $(SIGNOFF_FLAGS)"; \
	  if signoff run signoff/fdb_$(1).toml -j $(2) $(SIGNOFF_FLAGS); then \
	    echo "$$$$commit" > $(BUILD)/signoff/fdb_$(1).passed; \
	  else echo fdb_$(1) >> $(BUILD)/signoff/failed; fi; \
	fi
.PHONY: signoff-run-$(1)
endef
$(eval $(call signoff_run_rules,cache,$(SIGNOFF_JOBS_PARTITION),))
$(eval $(call signoff_run_rules,home,$(SIGNOFF_JOBS_PARTITION),))
$(eval $(call signoff_run_rules,cache_revb,$(SIGNOFF_JOBS_PARTITION),cache))
$(eval $(call signoff_run_rules,top,$(SIGNOFF_JOBS_TOP),cache home cache_revb))
$(eval $(call signoff_run_rules,top_revb,$(SIGNOFF_JOBS_TOP),top cache_revb home))

# Placement legality of every finished level, with its placement regions dropped from the copy
check-legal:
	@status=0; for level in $(LEVELS); do \
	  CHECK_LEVEL=fdb_$$level $(PNR) $(PNR_FLAGS) scripts/check_legal.tcl > $(BUILD)/fdb_$$level/legal.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL)" $(BUILD)/fdb_$$level/legal.log || { echo "FAIL: fdb_$$level check gave no verdict"; status=1; }; \
	done; exit $$status

# Show the legality check failing once, on a copy of the cache with one cell moved onto another
check-legal-bad:
	@mkdir -p $(BUILD)/legal
	@CHECK_LEVEL=fdb_cache $(PNR) $(PNR_FLAGS) tests/cases/legal_overlap.tcl > $(BUILD)/legal/overlap.log 2>&1
	@if CHECK_LEVEL=fdb_cache CHECK_DATABASE=$(BUILD)/legal/overlap.odb $(PNR) $(PNR_FLAGS) scripts/check_legal.tcl \
	  > $(BUILD)/legal/check.log 2>&1; then echo "check-legal-bad: the overlap was missed"; exit 1; \
	else grep -E "^FAIL" $(BUILD)/legal/check.log; echo "check-legal-bad: the overlap failed the check, as it must"; fi
.PHONY: check-legal check-legal-bad
