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

POOL_STAGES := 2_floorplan 3_pdn 4_scan 5_gpl 6_stitch 7_dpl
$(foreach stage,$(POOL_STAGES),$(POOL)/$(stage).stamp): $(SLICE_ABSTRACT)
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

# Clock trees, the next stage
# clk enters mid-south and runs north up the spine on M5 and M7 as a trunk with a tap beside
# each pair's station and the north-end result registers. The slices' clock pins hang on the taps
# of their pair, and the trunk is balanced so that the slices' registers, behind their entry gate
# and own tree, are clocked with the insertion delay that the slice's timing view gives, within
# the 120 ps skew across both levels. The top's registers in the southern band take a local tree
# from the trunk's foot. cfg_clk gets its own small tree over the register port's cfg_clk side in
# the southern band. Until then the clocks are ideal.

.PHONY: pool pool-synth pool-floorplan pool-pdn pool-scan pool-gpl pool-stitch pool-dpl
.PHONY: pool-early pool-picture
pool: pool-dpl
pool-synth: $(POOL)/1_synth.v
pool-floorplan: $(POOL)/2_floorplan.odb
pool-pdn: $(POOL)/3_pdn.odb
pool-scan: $(POOL)/4_scan.odb
pool-gpl: $(POOL)/5_gpl.odb
pool-stitch: $(POOL)/6_stitch.odb
pool-dpl: $(POOL)/7_dpl.odb

# Constraints and taps of the placed top
pool-early: $(POOL)/7_dpl.def
	$(SIGNOFF) run signoff/mpa_pool.toml --early $(POOL)/7_dpl.def --out $(BUILD)/signoff_early_pool

# Layout picture
pool-picture: $(POOL)/7_dpl.def $(SLICE_VIEWS).lef
	@mkdir -p doc/images
	PICTURE_DEF=$(POOL)/7_dpl.def PICTURE_LEFS=$(SLICE_VIEWS).lef PICTURE_WIDTH=900 \
	  PICTURE_PNG=$(abspath doc/images/mpa_pool_placed.png) \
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
