# Adularia-MPA build

include tools/tools.mk

BUILD := build
FLOW_COMMON := flow/common/open.tcl flow/common/platform.tcl $(wildcard tools/hooks/open.tcl)

# Hand-off views of both levels, under build/handoff
.PHONY: all
all: handoff

.PHONY: FORCE
FORCE:

# Content stamps
# A stage is redone when the content of its inputs or its command line changes, not their dates. Its
# stamp holds a hash of both and is rewritten only when that hash changes, so a stage whose inputs
# were rebuilt to the same bytes stays as it is.
define refresh_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# RTL file list of a design description, without simulation models
design_files = $(filter-out tb/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# Synthesis of a level: $(1) design
define synthesis
$(BUILD)/$(1)/1_synth.stamp: $$($(1)_RTL) $(SYNTH_SCRIPT) flow/common/platform.tcl $$($(1)_SDC) FORCE
	$$(call refresh_stamp,$$(SYNTH_RUN))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@echo "Synthesizing $(1)"
	@DESIGN=$(1) RTL_FILES="$$($(1)_RTL)" SDC_FILE=$$($(1)_FLOW_SDC) OUT_DIR=$(BUILD)/$(1) \
	  $$(SYNTH_RUN) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^worst slack" $(BUILD)/$(1)/1_synth.results.txt
endef

# Corners of the stages behind the clock tree
# Hold is repaired from the tree on, so these stages read the slow and the fast views together,
# and the stages after the tree read the constraints against it.
ROUTED_STAGES := 8_cts 9_grt 10_drt 10_eco 11_final
stage_corners = $(if $(filter $(1),$(ROUTED_STAGES)),SS FF)
stage_tree = $(if $(filter $(1),$(filter-out 8_cts,$(ROUTED_STAGES))),1,0)

# Layout stage of a level: $(1) design, $(2) stage, $(3) script, $(4) input database or netlist,
# $(5) further scripts that the stage reads
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(4) $(3) $(5) $(FLOW_COMMON) $(wildcard tools/hooks/$(2).tcl) \
  $$($(1)_FLOW)/settings.tcl $$($(1)_SDC) FORCE
	$$(call refresh_stamp,$$(PNR_RUN) $(3))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "Running $(2) of $(1)"
	@mkdir -p $(BUILD)/$(1)/reports
	@LEVEL_DIR=$$($(1)_FLOW) DESIGN=$(1) SDC_FILE=$$($(1)_FLOW_SDC) CORNER=SS \
	  CORNERS="$(call stage_corners,$(2))" CLOCK_TREE_BUILT=$(call stage_tree,$(2)) \
	  STAGE_IN=$(4) STAGE_OUT=$(BUILD)/$(1)/$(2) REPORTS_DIR=$(BUILD)/$(1)/reports \
	  $$(PNR_RUN) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -n 20 $(BUILD)/$(1)/$(2).log; exit 1; }

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef

# Final views and GDS of a level: $(1) design
# A level names its last routed stage as $(1)_ROUTED. The final stage writes the netlist, the constraints and the parasitics from the routed database,
# and the GDS merges the cells' and macros' layouts into the routed DEF. The DEF and the GDS have
# content stamps like the stages, and the GDS is written without dates, so a routed database that
# is rebuilt to the same bytes leaves both files as they are. The top's levels check asks for a new
# sign-off run of the slice whenever the slice's GDS changes.
define final_stage
$(eval $(call layout_stage,$(1),11_final,flow/common/11_final.tcl,$($(1)_ROUTED).odb))

$(BUILD)/$(1)/11_final.v $(BUILD)/$(1)/11_final.spef $(BUILD)/$(1)/11_final.sdc: $(BUILD)/$(1)/11_final.odb ;

$(BUILD)/$(1)/final_def.stamp: $($(1)_ROUTED).def FORCE
	$$(call refresh_stamp,cp)

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final_def.stamp
	cp $($(1)_ROUTED).def $$@

$(BUILD)/$(1)/final_gds.stamp: $(BUILD)/$(1)/final.def flow/common/gds.sh scripts/gds_dates.py \
  $$($(1)_GDS_IN) FORCE
	$$(call refresh_stamp,bash flow/common/gds.sh)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final_gds.stamp
	@echo "Merging the GDS of $(1)"
	@bash flow/common/gds.sh $(1) $(BUILD)/$(1)/final.def $$@ "$$($(1)_GDS_IN)" \
	  > $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/gds.log
endef

# Abstract of a hardened level: $(1) design, $(2) database, $(3) layers of its supply pins (all
# when empty)
# The timing views are written one corner a session, from the functional constraints without driving
# cells (which would count in every arc) and with scan_en free (so the shift arcs stay). A session
# takes seconds, so the abstract runs with threads of its own and its stamp does not follow the
# stages' count.
ABSTRACT_THREADS := 2

define abstract
$(BUILD)/$(1)/abstract.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	sed -e '/set_driving_cell/d' -e '/set_case_analysis/d' $$< > $$@

$(BUILD)/$(1)/abstract.stamp: $(2) $(BUILD)/$(1)/11_final.odb $(BUILD)/$(1)/abstract.sdc flow/common/abstract.tcl $(FLOW_COMMON) FORCE
	$$(call refresh_stamp,$$(PNR_RUN) flow/common/abstract.tcl $(3))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.stamp
	@echo "Writing the abstract of $(1)"
	@for corner in SS TT FF; do \
	  LEVEL_DIR=$$($(1)_FLOW) DESIGN=$(1) SDC_FILE=$(BUILD)/$(1)/abstract.sdc CORNER=$$$$corner \
	  CORNERS= CLOCK_TREE_BUILT=1 SPEF_FILE=$(BUILD)/$(1)/11_final.spef SUPPLY_PIN_LAYERS="$(3)" \
	  STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
	  $$(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(1)/abstract_$$$$corner.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done

$(BUILD)/$(1)/abstract.stamp $(BUILD)/$(1)/$(1).lef: private PNR_THREADS := $(ABSTRACT_THREADS)

$(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_TT.lib $(BUILD)/$(1)/$(1)_FF.lib: $(BUILD)/$(1)/$(1).lef ;
endef

# Pool slice
# A level names its layout folder, its layout SDC, all its SDC files and its RTL, then calls the
# rules above for each stage.
mpa_slice_FLOW := flow/slice
mpa_slice_DESIGN_JSON ?= designs/mpa_slice.json
mpa_slice_FLOW_SDC := constraints/mpa_slice.flow.sdc
mpa_slice_SDC := constraints/mpa_slice.func.sdc constraints/mpa_slice.shift.sdc $(mpa_slice_FLOW_SDC)
mpa_slice_RTL := $(if $(wildcard $(mpa_slice_DESIGN_JSON)),$(call design_files,$(mpa_slice_DESIGN_JSON)),$(mpa_slice_DESIGN_JSON))
SLICE := $(BUILD)/mpa_slice
mpa_slice_ROUTED := $(SLICE)/10_drt

$(eval $(call synthesis,mpa_slice))
$(eval $(call layout_stage,mpa_slice,2_floorplan,flow/slice/2_floorplan.tcl,$(SLICE)/1_synth.v))
$(eval $(call layout_stage,mpa_slice,3_pdn,flow/slice/3_pdn.tcl,$(SLICE)/2_floorplan.odb))
$(eval $(call layout_stage,mpa_slice,4_scan,flow/common/4_scan.tcl,$(SLICE)/3_pdn.odb))
$(eval $(call layout_stage,mpa_slice,5_gpl,flow/common/5_gpl.tcl,$(SLICE)/4_scan.odb,flow/slice/regions.tcl))
$(eval $(call layout_stage,mpa_slice,6_stitch,flow/common/6_stitch.tcl,$(SLICE)/5_gpl.odb))
$(SLICE)/6_stitch.chains.txt: $(SLICE)/6_stitch.odb ;
$(eval $(call layout_stage,mpa_slice,7_dpl,flow/common/7_dpl.tcl,$(SLICE)/6_stitch.odb))
$(eval $(call layout_stage,mpa_slice,8_cts,flow/common/8_cts.tcl,$(SLICE)/7_dpl.odb))
$(eval $(call layout_stage,mpa_slice,9_grt,flow/common/9_grt.tcl,$(SLICE)/8_cts.odb))
$(eval $(call layout_stage,mpa_slice,10_drt,flow/common/10_drt.tcl,$(SLICE)/9_grt.odb))
$(eval $(call final_stage,mpa_slice))
$(eval $(call abstract,mpa_slice,$(mpa_slice_ROUTED).odb))

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-gpl slice-stitch slice-dpl
.PHONY: slice-cts slice-grt slice-drt slice-final slice-abstract slice-early slice-picture
slice: slice-final slice-abstract
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/4_scan.odb
slice-gpl: $(SLICE)/5_gpl.odb
slice-stitch: $(SLICE)/6_stitch.odb
slice-dpl: $(SLICE)/7_dpl.odb
slice-cts: $(SLICE)/8_cts.odb
slice-grt: $(SLICE)/9_grt.odb
slice-drt: $(SLICE)/10_drt.odb
slice-final: $(SLICE)/11_final.odb $(SLICE)/final.def $(SLICE)/final.gds
slice-abstract: $(SLICE)/mpa_slice.lef

# Constraints and taps of the placed slice
slice-early: $(SLICE)/7_dpl.def
	$(SIGNOFF) run signoff/mpa_slice.toml --early $(SLICE)/7_dpl.def --out $(SLICE)/signoff_early

slice-picture: $(SLICE)/final.def
	@mkdir -p doc/images
	PICTURE_DEF=$(SLICE)/final.def PICTURE_WIDTH=900 PICTURE_PNG=$(abspath doc/images/mpa_slice_routed.png) \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(SLICE)/picture.log 2>&1

# Floorplan and scan check
# The globally routed slice must pass, and the damaged case must fail each check that it breaks. The
# check reads the slice after the clock tree and its repair, because the start utilization of the
# specification counts those cells; the detailed placement stands about half a point lower.
.PHONY: check-floorplan
check-floorplan: $(SLICE)/9_grt.def
	python3 scripts/check_floorplan.py --settings flow/slice/settings.tcl \
	  --limits signoff/mpa_slice.limits.toml --def $(SLICE)/9_grt.def
	python3 scripts/check_floorplan.py --settings flow/slice/settings.tcl \
	  --limits signoff/mpa_slice.limits.toml --def tests/cases/floorplan_damaged.def \
	  --expect-failure macros,keepouts,pins,layers,chains

# Targets of other parts of the project
# Each of these takes prerequisites and recipes from the makefiles that are included below.
.PHONY: model bench check ci
model::
	bash model/murphi/run.sh
bench::
check:: check-floorplan
ci:: check slice-early

-include flow/pool/pool.mk
include flow/common/checks.mk
include flow/common/sim.mk
include flow/common/flat.mk
include flow/common/power.mk
include flow/common/handoff.mk

# Hand-off views
# Each level hands off its GDS, routed netlist, parasitics and constraints by mode, and its
# abstract: the LEF and a Liberty view for each corner. A view is copied only when its content
# differs from the copy, so an unchanged view keeps its date.
HANDOFF := $(BUILD)/handoff
handoff_views = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/11_final.v $(BUILD)/$(1)/11_final.spef \
  $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_SS.lib $(BUILD)/$(1)/$(1)_TT.lib $(BUILD)/$(1)/$(1)_FF.lib \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc
HANDOFF_SLICE := $(call handoff_views,mpa_slice)
HANDOFF_POOL := $(call handoff_views,mpa_pool)

# Copy views into a hand-off folder: $(1) folder, $(2) views
define copy_views
	@mkdir -p $(1)
	@for view in $(2); do \
	  cmp -s $$view $(1)/$$(basename $$view) || { cp $$view $(1)/ && echo "Copied $$view"; }; \
	done
endef

.PHONY: handoff
handoff: $(HANDOFF_SLICE) $(HANDOFF_POOL)
	$(call copy_views,$(HANDOFF)/mpa_slice,$(HANDOFF_SLICE))
	$(call copy_views,$(HANDOFF)/mpa_pool,$(HANDOFF_POOL))
	@echo "Hand-off views in $(HANDOFF)"

# Sign-off of both levels from their sources
# The slice is signed off first, since the top's levels check reads the slice's report. The
# project's own checks follow on the same layouts. SIGNOFF_JOBS sets the sign-off command's cores
# (most of a top run is its DRC windows, which share them).
SIGNOFF_JOBS ?= 4
OWN_CHECKS := check-floorplan check-floorplan-pool check-feed check-routed check-abstract \
  check-pin-order equiv reset-check scan-shift flat-timing clock-skew power-ratio slvt-share \
  macro-drop slice-hot-drop budget-figures
# Each check's own selftest, which must see it fail on a damaged input (the floorplan and routed
# checks run theirs within the check)
OWN_SELFTESTS := check-feed-selftest check-abstract-selftest check-pin-order-selftest \
  gds-dates-selftest equiv-selftest reset-check-selftest scan-shift-selftest flat-selftest \
  power-selftest budget-figures-selftest

.PHONY: signoff own-checks release
signoff: handoff
	$(SIGNOFF) run signoff/mpa_slice.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mpa_pool.toml --record -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks

own-checks: handoff
	$(MAKE) $(OWN_CHECKS) $(OWN_SELFTESTS)

# The release bars at both levels, after make signoff: nothing may be open
release: handoff
	$(SIGNOFF) run signoff/mpa_slice.toml --release -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mpa_pool.toml --release -j $(SIGNOFF_JOBS)

