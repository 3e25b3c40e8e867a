# Power checks

ifndef sim_command
include tools/sim.mk
endif

POWER := $(BUILD)/power
POWER_THREADS := 4

# Databases and views
# The checks read whatever database these name and never rebuild it, so a check on a missing
# database fails at once.
POWER_SLICE_DB ?= $(mpa_slice_ROUTED).odb
POWER_POOL_DB ?= $(mpa_pool_ROUTED).odb
POWER_SLICE_VIEWS ?= $(SLICE_VIEWS)
POWER_LANDING ?= $(POOL)/landing_points.json

# Corner, limits and loads
# Every figure is taken at the targets' corner, SS at 0.63 V and 100 C, and each percentage is of
# that corner's supply.
POWER_CORNER ?= SS
POWER_SUPPLY ?= 0.63
POOL_SLICES := 8
IDLE_LIMIT := 15
SLVT_LIMIT := 35
SLICE_DROP_LIMIT := 0.5
ACTIVE_MACRO_MW := 1.5
IDLE_MACRO_MW := 0.1
BUSY_BLOCKS := 5
SOURCE_SIZE := 0.288
DROP_WINDOW := load

# A failed check passes as open only where the pending list has a row for its key.
POWER_PENDING ?= signoff/pending

POWER_SCRIPTS := flow/common/power_activity.tcl $(FLOW_COMMON)
need_file = test -f $(1) || { echo "$(2): no $(1)"; echo "$(2): FAIL"; exit 1; }

# Activity of the pool's RTL
# The testbench marks three windows (idle, the bench's workload, and one slice at its worst state),
# and the activity script turns the dump into one table a window with the toggles per cycle and
# the duty of every bit under the pool.
POWER_RTL = $(call design_files,$(mpa_pool_DESIGN_JSON))
POWER_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v

$(POWER)/activity_load.txt: $(POWER_RTL) $(POWER_MODELS) tb/power_tb.sv scripts/power_activity.py \
  flow/common/power.mk
	@echo "Recording the activity of the pool"
	@mkdir -p $(POWER)
	@printf '%s\n' $(POWER_RTL) $(POWER_MODELS) tb/power_tb.sv > $(POWER)/power_tb.f
	@$(call sim_command,power_tb,$(POWER)/power_tb.f,,+dump=$(POWER)/power.vcd) > $(POWER)/sim.log 2>&1 \
	  || { tail -n 20 $(POWER)/sim.log; exit 1; }
	@grep "^power_tb:" $(POWER)/sim.log
	@grep -q "^power_tb: PASS" $(POWER)/sim.log || { echo "power_tb: no verdict"; exit 1; }
	@python3 scripts/power_activity.py --vcd $(POWER)/power.vcd --log $(POWER)/sim.log \
	  --root power_tb.dut --out $(POWER)/activity --windows idle,load,hot

$(POWER)/activity_idle.txt $(POWER)/activity_hot.txt $(POWER)/activity_instances.txt: $(POWER)/activity_load.txt ;

POWER_TABLES = idle $(POWER)/activity_idle.txt load $(POWER)/activity_load.txt
POWER_SLICE_TABLES = $(POWER_TABLES) hot $(POWER)/activity_hot.txt

# Power of each level in each window
# The slice is measured once for each of its instances in the pool, with that instance's activity,
# and also in the hot window, which the top's drop runs take.
$(POWER)/power_slice.txt: $(POWER)/activity_load.txt flow/common/power_report.tcl $(POWER_SCRIPTS) FORCE
	@$(call need_file,$(POWER_SLICE_DB),power)
	@echo "Measuring mpa_slice in $(POWER_SLICE_DB) at $(POWER_CORNER)"
	@LEVEL_DIR=$(mpa_slice_FLOW) DESIGN=mpa_slice SDC_FILE=$(mpa_slice_FLOW_SDC) CORNER=$(POWER_CORNER) \
	  STAGE_IN=$(POWER_SLICE_DB) POWER_RESULTS=$@ POWER_TABLES="$(POWER_SLICE_TABLES)" \
	  POWER_SCOPES="$$(cat $(POWER)/activity_instances.txt)" \
	  $(PNR_RUN) flow/common/power_report.tcl > $(POWER)/power_slice.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/power_slice.log; exit 1; }
	@grep "^power:" $(POWER)/power_slice.log

$(POWER)/power_top.txt: $(POWER)/activity_load.txt flow/common/power_report.tcl $(POWER_SCRIPTS) FORCE
	@$(call need_file,$(POWER_POOL_DB),power)
	@$(call need_file,$(POWER_SLICE_VIEWS)_$(POWER_CORNER).lib,power)
	@echo "Measuring mpa_pool in $(POWER_POOL_DB) at $(POWER_CORNER)"
	@LEVEL_DIR=$(mpa_pool_FLOW) DESIGN=mpa_pool SDC_FILE=$(mpa_pool_FLOW_SDC) CORNER=$(POWER_CORNER) \
	  SLICE_VIEWS=$(POWER_SLICE_VIEWS) STAGE_IN=$(POWER_POOL_DB) POWER_RESULTS=$@ \
	  POWER_TABLES="$(POWER_TABLES)" POWER_SCOPES=. \
	  $(PNR_RUN) flow/common/power_report.tcl > $(POWER)/power_top.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/power_top.log; exit 1; }
	@grep "^power:" $(POWER)/power_top.log

.PHONY: power-ratio
power-ratio: $(POWER)/power_top.txt $(POWER)/power_slice.txt
	python3 scripts/power_ratio.py --top $(POWER)/power_top.txt --slice $(POWER)/power_slice.txt \
	  --instances $(POOL_SLICES) --limit $(IDLE_LIMIT) --pending $(POWER_PENDING) --key power/idle-ratio

# Threshold flavours of each level
$(POWER)/cells_slice.txt: flow/common/power_cells.tcl $(FLOW_COMMON) FORCE
	@$(call need_file,$(POWER_SLICE_DB),cells)
	@mkdir -p $(POWER)
	@LEVEL_DIR=$(mpa_slice_FLOW) DESIGN=mpa_slice SDC_FILE=$(mpa_slice_FLOW_SDC) CORNER=$(POWER_CORNER) \
	  STAGE_IN=$(POWER_SLICE_DB) POWER_RESULTS=$@ \
	  $(PNR_RUN) flow/common/power_cells.tcl > $(POWER)/cells_slice.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/cells_slice.log; exit 1; }
	@grep "^cells:" $(POWER)/cells_slice.log

$(POWER)/cells_top.txt: flow/common/power_cells.tcl $(FLOW_COMMON) FORCE
	@$(call need_file,$(POWER_POOL_DB),cells)
	@$(call need_file,$(POWER_SLICE_VIEWS)_$(POWER_CORNER).lib,cells)
	@mkdir -p $(POWER)
	@LEVEL_DIR=$(mpa_pool_FLOW) DESIGN=mpa_pool SDC_FILE=$(mpa_pool_FLOW_SDC) CORNER=$(POWER_CORNER) \
	  SLICE_VIEWS=$(POWER_SLICE_VIEWS) STAGE_IN=$(POWER_POOL_DB) POWER_RESULTS=$@ \
	  $(PNR_RUN) flow/common/power_cells.tcl > $(POWER)/cells_top.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/cells_top.log; exit 1; }
	@grep "^cells:" $(POWER)/cells_top.log

.PHONY: slvt-share
slvt-share: $(POWER)/cells_top.txt $(POWER)/cells_slice.txt
	python3 scripts/power_slvt.py --top $(POWER)/cells_top.txt --slice $(POWER)/cells_slice.txt \
	  --instances $(POOL_SLICES) --limit $(SLVT_LIMIT)

# Clustered macro drop of the slice
# The slice is fed at the top's landing points, its cells draw the full load of the busiest
# instance (DROP_WINDOW=hot takes the worst state instead), and every choice of busy blocks is run
# with their macros active and the rest idle.
$(POWER)/drop/drop.txt: $(POWER)/activity_load.txt flow/common/power_drop.tcl $(POWER_SCRIPTS) \
  scripts/power_drop.py FORCE
	@$(call need_file,$(POWER_SLICE_DB),drop)
	@$(call need_file,$(POWER_LANDING),drop)
	@python3 scripts/power_drop.py sources --landing $(POWER_LANDING) --out $(POWER)/drop \
	  --supply $(POWER_SUPPLY) --size $(SOURCE_SIZE)
	@echo "Running the drop of mpa_slice in $(POWER_SLICE_DB) at $(POWER_CORNER)"
	@LEVEL_DIR=$(mpa_slice_FLOW) DESIGN=mpa_slice SDC_FILE=$(mpa_slice_FLOW_SDC) CORNER=$(POWER_CORNER) \
	  STAGE_IN=$(POWER_SLICE_DB) POWER_RESULTS=$@ POWER_TABLE=$(POWER)/activity_$(DROP_WINDOW).txt \
	  POWER_SCOPES="$$(cat $(POWER)/activity_instances.txt)" POWER_SOURCES=$(POWER)/drop \
	  POWER_SUPPLY=$(POWER_SUPPLY) POWER_ACTIVE_MW=$(ACTIVE_MACRO_MW) POWER_IDLE_MW=$(IDLE_MACRO_MW) \
	  POWER_ACTIVE_BLOCKS=$(BUSY_BLOCKS) \
	  $(PNR_RUN) flow/common/power_drop.tcl > $(POWER)/drop/drop.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/drop/drop.log; exit 1; }
	@grep "^drop:" $(POWER)/drop/drop.log

.PHONY: macro-drop
macro-drop: $(POWER)/drop/drop.txt
	python3 scripts/power_drop.py judge --landing $(POWER_LANDING) --results $< \
	  --supply $(POWER_SUPPLY) --limit $(SLICE_DROP_LIMIT) --pending $(POWER_PENDING) --key power/macro-drop

# Drop of the macros alone
# The slice's grid is solved with only the busy lanes' macros drawing power, which shows how the
# landing points feed each macro. MACRO_SHIFT moves a rail's landing rows, for example "VSS 4.0".
MACRO_BUSY ?= 0 1 2 3 4
MACRO_SHIFT ?=

.PHONY: macro-drop-study
macro-drop-study: private PNR_THREADS := $(POWER_THREADS)
macro-drop-study: $(POWER_SCRIPTS) flow/common/power_macros.tcl
	@$(call need_file,$(POWER_SLICE_DB),macros)
	@$(call need_file,$(POWER_LANDING),macros)
	@mkdir -p $(POWER)/macros
	@python3 scripts/power_drop.py sources --landing $(POWER_LANDING) --out $(POWER)/macros \
	  --supply $(POWER_SUPPLY) --size $(SOURCE_SIZE) $(if $(MACRO_SHIFT),--shift $(MACRO_SHIFT))
	@LEVEL_DIR=$(mpa_slice_FLOW) DESIGN=mpa_slice SDC_FILE=$(mpa_slice_FLOW_SDC) CORNER=$(POWER_CORNER) \
	  STAGE_IN=$(POWER_SLICE_DB) POWER_RESULTS=$(POWER)/macros/drop POWER_SOURCES=$(POWER)/macros \
	  POWER_SUPPLY=$(POWER_SUPPLY) POWER_ACTIVE_MW=$(ACTIVE_MACRO_MW) POWER_IDLE_MW=$(IDLE_MACRO_MW) \
	  POWER_BUSY_LANES="$(MACRO_BUSY)" \
	  $(PNR_RUN) flow/common/power_macros.tcl > $(POWER)/macros/drop.log 2>&1 \
	  || { tail -n 20 $(POWER)/macros/drop.log; exit 1; }
	@grep "^macros:" $(POWER)/macros/drop.log

# Top drop with one hot slice
# Each rail is fed at the bump points of the top's sign-off configuration, and each slice draws its
# power at the points where the top's grid lands on its supply pins. The hot slice draws its cells'
# power in the hot window and the macros' worst state at the Liberty's clock energy
# (10 x 3.6 + 16 x 0.1 mW), an idle one its idle cells and 16 x 0.1 mW.
TOP_DROP_LIMIT := 2.0
POWER_BUMPS ?= $(BUMP_COPY)
HOT_SLICE_MACROS_MW := 37.6
IDLE_SLICE_MACROS_MW := 1.6
HOT_ENV = LEVEL_DIR=$(mpa_pool_FLOW) DESIGN=mpa_pool SDC_FILE=$(mpa_pool_FLOW_SDC) CORNER=$(POWER_CORNER) \
  SLICE_VIEWS=$(POWER_SLICE_VIEWS) STAGE_IN=$(POWER_POOL_DB) POWER_SUPPLY=$(POWER_SUPPLY) \
  POWER_BUMPS=$(POWER_BUMPS)

$(POWER)/hot/hot.txt: $(POWER)/power_slice.txt flow/common/power_hot.tcl $(POWER_SCRIPTS) FORCE
	@$(call need_file,$(POWER_POOL_DB),hot)
	@$(call need_file,$(POWER_SLICE_VIEWS)_$(POWER_CORNER).lib,hot)
	@$(call need_file,$(POWER_BUMPS),hot)
	@mkdir -p $(POWER)/hot
	@echo "Running the drop of mpa_pool in $(POWER_POOL_DB) at $(POWER_CORNER), one hot slice at a time"
	@$(HOT_ENV) POWER_RESULTS=$@ POWER_SOURCES=$(POWER)/hot \
	  POWER_TABLE=$(POWER)/activity_hot.txt POWER_SLICE_RESULTS=$(POWER)/power_slice.txt \
	  POWER_HOT_MACROS_MW=$(HOT_SLICE_MACROS_MW) POWER_IDLE_MACROS_MW=$(IDLE_SLICE_MACROS_MW) \
	  $(PNR_RUN) flow/common/power_hot.tcl > $(POWER)/hot/hot.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/hot/hot.log; exit 1; }
	@grep "^hot:" $(POWER)/hot/hot.log

.PHONY: slice-hot-drop
slice-hot-drop: $(POWER)/hot/hot.txt
	python3 scripts/power_hot.py --results $< --supply $(POWER_SUPPLY) --limit $(TOP_DROP_LIMIT) \
	  --instances $(POOL_SLICES) --pending $(POWER_PENDING) --key power/hot-slice-drop

# Top drop at the workload
# The same method with the top's cells at the powers of a table of instances (the sign-off command's
# power report of the top) and every slice at one power, to set beside the sign-off's drop run.
# The slice's 9.278 mW is that run's total of 93.8 mW less the table's 19.5 mW, over eight slices.
WORKLOAD_TABLE ?= $(BUILD)/signoff/mpa_pool/power/instances.tsv
WORKLOAD_SLICE_MW ?= 9.278

$(POWER)/workload/hot.txt: flow/common/power_hot.tcl $(FLOW_COMMON) FORCE
	@$(call need_file,$(POWER_POOL_DB),workload)
	@$(call need_file,$(WORKLOAD_TABLE),workload)
	@$(call need_file,$(POWER_BUMPS),workload)
	@mkdir -p $(POWER)/workload
	@echo "Running the drop of mpa_pool in $(POWER_POOL_DB) at $(POWER_CORNER) at the workload"
	@$(HOT_ENV) POWER_RESULTS=$@ POWER_SOURCES=$(POWER)/workload \
	  POWER_INSTANCE_TABLE=$(WORKLOAD_TABLE) POWER_WORKLOAD_SLICE_MW=$(WORKLOAD_SLICE_MW) \
	  $(PNR_RUN) flow/common/power_hot.tcl > $(POWER)/workload/hot.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(POWER)/workload/hot.log; exit 1; }
	@grep "^hot:" $(POWER)/workload/hot.log

.PHONY: workload-drop
workload-drop: $(POWER)/workload/hot.txt
	python3 scripts/power_hot.py --results $< --supply $(POWER_SUPPLY) --limit $(TOP_DROP_LIMIT) \
	  --instances $(POOL_SLICES) --runs 1

$(POWER)/power_slice.txt $(POWER)/power_top.txt $(POWER)/cells_slice.txt $(POWER)/cells_top.txt \
  $(POWER)/drop/drop.txt $(POWER)/hot/hot.txt $(POWER)/workload/hot.txt: private PNR_THREADS := $(POWER_THREADS)

.PHONY: power-checks
power-checks: power-ratio slvt-share macro-drop slice-hot-drop

# Damaged inputs
# The clean cases must pass, and each damaged case or tight limit must fail with its own verdict.
# The corner cases pass against the typical 0.7 V and must fail against the SS supply.
# A recording without window marks must stop the activity script, and so must a missing database.
POWER_CASES := tests/cases
must_fail = { ( $(1) ) > $(POWER)/selftest.out 2>&1; status=$$?; tail -n 2 $(POWER)/selftest.out; \
  test $$status -ne 0 && grep -q "FAIL" $(POWER)/selftest.out; }

.PHONY: power-selftest
power-selftest:
	@mkdir -p $(POWER)
	python3 scripts/power_ratio.py --top $(POWER_CASES)/power_top.txt --slice $(POWER_CASES)/power_slice.txt
	python3 scripts/power_ratio.py --top $(POWER_CASES)/power_top.txt --slice $(POWER_CASES)/power_slice.txt \
	  --limit 2 --expect-failure
	python3 scripts/power_ratio.py --top $(POWER_CASES)/power_top.txt \
	  --slice $(POWER_CASES)/power_slice_short.txt --expect-failure
	python3 scripts/power_ratio.py --top $(POWER_CASES)/power_top.txt \
	  --slice $(POWER_CASES)/power_slice_unmatched.txt --expect-failure
	python3 scripts/power_ratio.py --top $(POWER_CASES)/no_such_results.txt \
	  --slice $(POWER_CASES)/power_slice.txt --expect-failure
	python3 scripts/power_slvt.py --top $(POWER_CASES)/power_cells_top.txt --slice $(POWER_CASES)/power_cells_slice.txt
	python3 scripts/power_slvt.py --top $(POWER_CASES)/power_cells_top.txt --slice $(POWER_CASES)/power_cells_slvt.txt \
	  --expect-failure
	python3 scripts/power_slvt.py --top $(POWER_CASES)/power_cells_top.txt --slice $(POWER_CASES)/power_top.txt \
	  --expect-failure
	python3 scripts/power_drop.py judge --supply $(POWER_SUPPLY) --landing $(POWER_CASES)/power_landing.json \
	  --results $(POWER_CASES)/power_drop_clean.txt
	python3 scripts/power_drop.py judge --supply $(POWER_SUPPLY) --landing $(POWER_CASES)/power_landing.json \
	  --results $(POWER_CASES)/power_drop_high.txt --expect-failure
	python3 scripts/power_drop.py judge --supply $(POWER_SUPPLY) --landing $(POWER_CASES)/power_landing.json \
	  --results $(POWER_CASES)/power_drop_stray.txt --expect-failure
	python3 scripts/power_drop.py judge --supply $(POWER_SUPPLY) --landing $(POWER_CASES)/power_landing_short.json \
	  --results $(POWER_CASES)/power_drop_clean.txt --expect-failure
	python3 scripts/power_drop.py judge --supply $(POWER_SUPPLY) --landing $(POWER_CASES)/power_landing.json \
	  --results $(POWER_CASES)/no_such_results.txt --expect-failure
	python3 scripts/power_drop.py judge --supply $(POWER_SUPPLY) --landing $(POWER_CASES)/power_landing.json \
	  --results $(POWER_CASES)/power_drop_corner.txt --expect-failure
	python3 scripts/power_drop.py judge --supply 0.7 --landing $(POWER_CASES)/power_landing.json \
	  --results $(POWER_CASES)/power_drop_corner.txt
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_clean.txt
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_corner.txt --expect-failure
	python3 scripts/power_hot.py --supply 0.7 --results $(POWER_CASES)/power_hot_corner.txt
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_high.txt --expect-failure
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_high.txt \
	  --pending $(POWER_CASES)/power_pending --key power/hot-slice-drop
	if python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_high.txt \
	  --pending $(POWER_CASES)/power_pending --key power/other; then exit 1; fi
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_bare.txt --expect-failure
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_short.txt --expect-failure
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_unlanded.txt --expect-failure
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_unfed.txt --expect-failure
	python3 scripts/power_hot.py --supply $(POWER_SUPPLY) --results $(POWER_CASES)/power_hot_clean.txt --runs 1 --expect-failure
	@$(call must_fail,python3 scripts/power_activity.py --vcd $(POWER)/power.vcd \
	  --log $(POWER_CASES)/power_sim_unmarked.log --root power_tb.dut --out $(POWER)/selftest)
	@$(call must_fail,$(call need_file,$(POWER)/no_such.odb,power))
	@echo "power-selftest: PASS"
