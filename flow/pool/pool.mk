# Pool top level

mpa_pool_FLOW := flow/pool
mpa_pool_DESIGN_JSON ?= designs/mpa_pool.json
mpa_pool_FLOW_SDC := constraints/mpa_pool.flow.sdc
mpa_pool_SDC := constraints/mpa_pool.func.sdc constraints/mpa_pool.shift.sdc $(mpa_pool_FLOW_SDC)
POOL := $(BUILD)/mpa_pool

# Slice abstract
# The top reads the slice as a hardened block, so its RTL stays out of the top's synthesis and
# each stage reads the slice's LEF, its timing view at the stage's corner and its scan chains.
SLICE_VIEWS := $(SLICE)/mpa_slice
SLICE_ABSTRACT := $(SLICE_VIEWS).lef $(SLICE_VIEWS)_SS.lib
SLICE_CHAINS := $(SLICE)/6_stitch.chains.txt
SLICE_ONLY_RTL := rtl/mpa_slice.sv
mpa_pool_RTL := $(filter-out $(SLICE_ONLY_RTL),$(if $(wildcard $(mpa_pool_DESIGN_JSON)),$(call design_files,$(mpa_pool_DESIGN_JSON)),$(mpa_pool_DESIGN_JSON)))

$(POOL)/1_synth.stamp: $(SLICE_VIEWS)_SS.lib
$(POOL)/1_synth.v: export SYNTH_BLOCK_LIBS := $(SLICE_VIEWS)_SS.lib

POOL_STAGES := 2_floorplan 3_pdn 4_scan 5_gpl 6_stitch 7_dpl 8_cts 9_grt 10_drt 10_eco 11_final
$(foreach stage,$(POOL_STAGES),$(POOL)/$(stage).stamp): $(SLICE_ABSTRACT) $(SLICE_VIEWS)_FF.lib
$(foreach stage,$(POOL_STAGES),$(POOL)/$(stage).odb): export SLICE_VIEWS := $(SLICE_VIEWS)
$(POOL)/6_stitch.stamp: $(SLICE_CHAINS)
$(POOL)/6_stitch.odb: export SLICE_CHAINS := $(SLICE_CHAINS)

# Stages
# Scan swap and detailed placement are the slice's own stages. The floorplan, the grid with its
# landing points on the slices, the global placement with its stations beside their pairs, and
# the stitch through the slices' chains are the top's.
$(eval $(call synthesis,mpa_pool))
$(eval $(call layout_stage,mpa_pool,2_floorplan,flow/pool/2_floorplan.tcl,$(POOL)/1_synth.v))
$(eval $(call layout_stage,mpa_pool,3_pdn,flow/pool/3_pdn.tcl,$(POOL)/2_floorplan.odb))
$(eval $(call layout_stage,mpa_pool,4_scan,flow/common/4_scan.tcl,$(POOL)/3_pdn.odb))
$(eval $(call layout_stage,mpa_pool,5_gpl,flow/pool/5_gpl.tcl,$(POOL)/4_scan.odb))
$(eval $(call layout_stage,mpa_pool,6_stitch,flow/pool/6_stitch.tcl,$(POOL)/5_gpl.odb))
$(eval $(call layout_stage,mpa_pool,7_dpl,flow/common/7_dpl.tcl,$(POOL)/6_stitch.odb))

$(POOL)/landing_points.json $(POOL)/landing_points.toml: $(POOL)/3_pdn.odb ;
$(POOL)/6_stitch.chains.txt: $(POOL)/6_stitch.odb ;

$(eval $(call layout_stage,mpa_pool,8_cts,flow/common/8_cts.tcl,$(POOL)/7_dpl.odb))
$(eval $(call layout_stage,mpa_pool,9_grt,flow/common/9_grt.tcl,$(POOL)/8_cts.odb))
$(eval $(call layout_stage,mpa_pool,10_drt,flow/common/10_drt.tcl,$(POOL)/9_grt.odb))

# Routed ECO
# On the extracted wires, hold buffers come out of the paths that still miss setup, as far as hold
# allows at every corner, and the changed nets are routed again.
$(eval $(call layout_stage,mpa_pool,10_eco,flow/common/10_eco.tcl,$(POOL)/10_drt.odb))

# The ECO times the functional constraints, as sign-off does. The layout constraints' 30 ps less on
# write_valid serve the repairs on estimated wires, and would leave its gates' enables no room for
# hold buffers here.
$(POOL)/10_eco.odb: private mpa_pool_FLOW_SDC := constraints/mpa_pool.func.sdc
mpa_pool_ROUTED := $(POOL)/10_eco
mpa_pool_GDS_IN := $(SLICE)/final.gds
$(POOL)/final_gds.stamp: $(SLICE_VIEWS).lef
$(POOL)/final.gds: export EXTRA_LEFS := $(SLICE_VIEWS).lef
$(eval $(call final_stage,mpa_pool))

# Abstract
# The chip places the pool as a hard macro, so it gets the slice's kind of abstract. Each corner's
# timing view times the slices by their own view at that corner. The chip joins the pool's grid
# from above, so its supply pins are the M9 straps, and the lower layers are obstructions.
$(eval $(call abstract,mpa_pool,$(mpa_pool_ROUTED).odb,M9))
$(POOL)/abstract.stamp: $(SLICE_ABSTRACT) $(SLICE_VIEWS)_TT.lib $(SLICE_VIEWS)_FF.lib
$(POOL)/mpa_pool.lef: export SLICE_VIEWS := $(SLICE_VIEWS)

.PHONY: pool pool-synth pool-floorplan pool-pdn pool-scan pool-gpl pool-stitch pool-dpl
.PHONY: pool-cts pool-grt pool-drt pool-eco pool-final pool-abstract pool-early pool-picture
pool: pool-final pool-abstract
pool-synth: $(POOL)/1_synth.v
pool-floorplan: $(POOL)/2_floorplan.odb
pool-pdn: $(POOL)/3_pdn.odb
pool-scan: $(POOL)/4_scan.odb
pool-gpl: $(POOL)/5_gpl.odb
pool-stitch: $(POOL)/6_stitch.odb
pool-dpl: $(POOL)/7_dpl.odb
pool-cts: $(POOL)/8_cts.odb
pool-grt: $(POOL)/9_grt.odb
pool-drt: $(POOL)/10_drt.odb
pool-eco: $(POOL)/10_eco.odb
pool-final: $(POOL)/11_final.odb $(POOL)/final.def $(POOL)/final.gds
pool-abstract: $(POOL)/mpa_pool.lef

# Constraints and taps of the placed top
pool-early: $(POOL)/7_dpl.def
	$(SIGNOFF) run signoff/mpa_pool.toml --early $(POOL)/7_dpl.def --out $(BUILD)/signoff_early_pool

# Layout picture
pool-picture: $(POOL)/final.def $(SLICE_VIEWS).lef
	@mkdir -p doc/images
	PICTURE_DEF=$(POOL)/final.def PICTURE_LEFS=$(SLICE_VIEWS).lef PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(abspath doc/images/mpa_pool_routed.png) \
	  $(PICTURE_RUN) flow/common/picture.tcl > $(POOL)/picture.log 2>&1

# Floorplan and scan check
# The placed top must pass, and the damaged case must fail each check that it breaks.
POOL_CHECK = python3 scripts/check_floorplan.py --settings flow/pool/settings.tcl \
  --limits signoff/mpa_pool.limits.toml --extra-lef $(SLICE_VIEWS).lef --slice-chains $(SLICE_CHAINS)

.PHONY: check-floorplan-pool
check-floorplan-pool: $(POOL)/7_dpl.def $(SLICE_VIEWS).lef $(SLICE_CHAINS)
	$(POOL_CHECK) --def $(POOL)/7_dpl.def
	$(POOL_CHECK) --def tests/cases/pool_floorplan_damaged.def \
	  --expect-failure utilization,slices,keepouts,pins,chains

check:: check-floorplan-pool
ci:: pool-early

# Feed points of the drop analyses
# Each level's sign-off configuration includes a committed copy of its feed points: the slice the
# points where the top's grid lands on it, since the slice is signed off before the top is built,
# and the top its bump points. The top's grid stage writes both. make feed-points writes the copies,
# and make check-feed fails when the grid has moved away from them.
FEED_HEADER := \# Generated by make feed-points from the top's grid stage. Do not edit.
LANDING_COPY ?= signoff/mpa_slice.landing.toml
BUMP_COPY ?= signoff/mpa_pool.bumps.toml

.PHONY: feed-points check-feed check-feed-selftest
feed-points: $(POOL)/3_pdn.odb
	{ echo "$(FEED_HEADER)"; cat $(POOL)/landing_points.toml; } > $(LANDING_COPY)
	{ echo "$(FEED_HEADER)"; cat $(POOL)/bump_points.toml; } > $(BUMP_COPY)

# Compare a copy with the grid stage's file: $(1) copy, $(2) file
define compare_feed
	@{ echo "$(FEED_HEADER)"; cat $(2); } | diff -q $(1) - > /dev/null \
	  && echo "PASSED: $(1) holds the grid's feed points" \
	  || { echo "FAILED: the grid's feed points differ from $(1)"; exit 1; }
endef

check-feed: $(POOL)/3_pdn.odb
	$(call compare_feed,$(LANDING_COPY),$(POOL)/landing_points.toml)
	$(call compare_feed,$(BUMP_COPY),$(POOL)/bump_points.toml)

# A copy with one point moved must fail
check-feed-selftest: $(POOL)/3_pdn.odb
	@mkdir -p $(BUILD)/feed
	@sed '0,/\["M5", /s/\["M5", /["M5", 1/' $(LANDING_COPY) > $(BUILD)/feed/moved.toml
	@if $(MAKE) --no-print-directory check-feed LANDING_COPY=$(BUILD)/feed/moved.toml > $(BUILD)/feed/moved.log 2>&1; \
	  then echo "FAILED: a moved feed point went unseen"; exit 1; \
	  else echo "PASSED: a moved feed point fails the check"; fi
