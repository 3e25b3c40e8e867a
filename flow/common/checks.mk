# Placed checks

PLACED_LEVELS := mpa_slice mpa_pool
PLACED_PENDING := signoff/pending
CHECK_THREADS := 4

# Checks and netlist of a placed level: $(1) design
# The report is written afresh on every call. The thread count is private, so the stages behind
# the report and the netlist keep their own count and their content stamps.
define placed_checks
$(BUILD)/$(1)/8_checks.txt: $(BUILD)/$(1)/7_dpl.odb flow/common/8_checks.tcl $(FLOW_COMMON) \
  $$($(1)_FLOW)/settings.tcl $$($(1)_SDC) FORCE
	@echo "Checking the placed $(1)"
	@mkdir -p $(BUILD)/$(1)/reports
	@LEVEL_DIR=$$($(1)_FLOW) DESIGN=$(1) SDC_FILE=$$($(1)_FLOW_SDC) CORNER=SS \
	  MODE_SDC_FILES="$$(filter-out $$($(1)_FLOW_SDC),$$($(1)_SDC))" \
	  STAGE_IN=$(BUILD)/$(1)/7_dpl.odb STAGE_OUT=$(BUILD)/$(1)/8_checks REPORTS_DIR=$(BUILD)/$(1)/reports \
	  $$(PNR_RUN) flow/common/8_checks.tcl > $(BUILD)/$(1)/8_checks.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/8_checks.log; exit 1; }

$(BUILD)/$(1)/8_checks.txt: private PNR_THREADS := $(CHECK_THREADS)

$(BUILD)/$(1)/7_dpl.v: $(BUILD)/$(1)/7_dpl.odb flow/common/netlist.tcl $(FLOW_COMMON)
	@echo "Writing the netlist of $(1)"
	@LEVEL_DIR=$$($(1)_FLOW) DESIGN=$(1) SDC_FILE=$$($(1)_FLOW_SDC) CORNER=SS \
	  STAGE_IN=$(BUILD)/$(1)/7_dpl.odb STAGE_OUT=$(BUILD)/$(1)/7_dpl \
	  $$(PNR_RUN) flow/common/netlist.tcl > $(BUILD)/$(1)/7_dpl.netlist.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/7_dpl.netlist.log; exit 1; }

$(BUILD)/$(1)/7_dpl.v: private PNR_THREADS := $(CHECK_THREADS)

.PHONY: check-placed-$(1)
check-placed-$(1): $(BUILD)/$(1)/8_checks.txt
	python3 scripts/check_placed.py --design $(1) --report $$< --pending $(PLACED_PENDING)
endef

$(foreach level,$(PLACED_LEVELS),$(eval $(call placed_checks,$(level))))

# Checks of a routed level: $(1) design
# The same checks read the routed database with extracted wires, and every net must have a wire
# and the router must have left no violation.
define routed_checks
$(BUILD)/$(1)/12_checks.txt: $($(1)_ROUTED).odb flow/common/8_checks.tcl $(FLOW_COMMON) \
  $$($(1)_FLOW)/settings.tcl $$($(1)_SDC) FORCE
	@echo "Checking the routed $(1)"
	@mkdir -p $(BUILD)/$(1)/reports
	@LEVEL_DIR=$$($(1)_FLOW) DESIGN=$(1) SDC_FILE=$$($(1)_FLOW_SDC) CORNER=SS CORNERS= CLOCK_TREE_BUILT=1 \
	  MODE_SDC_FILES="$$(filter-out $$($(1)_FLOW_SDC),$$($(1)_SDC))" \
	  STAGE_IN=$($(1)_ROUTED).odb STAGE_OUT=$(BUILD)/$(1)/12_checks REPORTS_DIR=$(BUILD)/$(1)/reports \
	  $$(PNR_RUN) flow/common/8_checks.tcl > $(BUILD)/$(1)/12_checks.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/12_checks.log; exit 1; }

$(BUILD)/$(1)/12_checks.txt: private PNR_THREADS := $(CHECK_THREADS)

.PHONY: check-routed-$(1)
check-routed-$(1): $(BUILD)/$(1)/12_checks.txt
	python3 scripts/check_placed.py --design $(1) --report $$< --pending $(PLACED_PENDING) --routed
endef

$(foreach level,$(PLACED_LEVELS),$(eval $(call routed_checks,$(level))))

$(POOL)/12_checks.txt: $(SLICE_ABSTRACT) $(SLICE_VIEWS)_FF.lib
$(POOL)/12_checks.txt: export SLICE_VIEWS := $(SLICE_VIEWS)

.PHONY: check-routed
check-routed: check-placed-selftest $(foreach level,$(PLACED_LEVELS),check-routed-$(level))

# The top reads the slice's views, at both corners for its checks
$(POOL)/8_checks.txt: $(SLICE_ABSTRACT) $(SLICE_VIEWS)_FF.lib
$(POOL)/8_checks.txt $(POOL)/7_dpl.v: export SLICE_VIEWS := $(SLICE_VIEWS)
$(POOL)/7_dpl.v: $(SLICE_ABSTRACT)

.PHONY: check-placed
check-placed: check-placed-selftest $(foreach level,$(PLACED_LEVELS),check-placed-$(level))

# Damaged reports
# The clean case lists its one negative slack as pending and must pass. Each damaged case must fail
# the checks that it breaks, and a missing report must fail as one that can't be read.
PLACED_CASES := tests/cases
PLACED_CHECK := python3 scripts/check_placed.py --pending $(PLACED_CASES)/placed_pending

.PHONY: check-placed-selftest
check-placed-selftest:
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/placed_clean.txt
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/placed_damaged.txt \
	  --expect-failure endpoints,unmatched,placement,macros,supply,slack
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/routed_damaged.txt --routed \
	  --expect-failure routing
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/routed_violations.txt --routed \
	  --expect-failure routing
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/placed_clean.txt --routed \
	  --expect-failure routing
	$(PLACED_CHECK) --design mpa_pool --report $(PLACED_CASES)/placed_truncated.txt \
	  --expect-failure report
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/placed_garbled.txt \
	  --expect-failure report
	$(PLACED_CHECK) --design mpa_slice --report $(PLACED_CASES)/no_such_report.txt \
	  --expect-failure report

check:: check-placed-selftest

include tools/equiv.mk
