# Hand-off checks and tables

HANDOFF_TRIAL := $(BUILD)/handoff_selftest

# GDS dates
# Clearing the dates of a copy of the slice's GDS must give the same bytes, and a cut-off copy must
# be refused.
.PHONY: gds-dates-selftest
gds-dates-selftest: $(SLICE)/final.gds
	@rm -rf $(HANDOFF_TRIAL)/gds
	@mkdir -p $(HANDOFF_TRIAL)/gds
	@cp $(SLICE)/final.gds $(HANDOFF_TRIAL)/gds/again.gds
	@python3 scripts/gds_dates.py $(HANDOFF_TRIAL)/gds/again.gds
	@cmp $(SLICE)/final.gds $(HANDOFF_TRIAL)/gds/again.gds || { echo "FAILED: clearing the dates again changed the GDS"; exit 1; }
	@head -c 1000000 $(SLICE)/final.gds > $(HANDOFF_TRIAL)/gds/cut.gds
	@if python3 scripts/gds_dates.py $(HANDOFF_TRIAL)/gds/cut.gds; then echo "FAILED: a cut-off GDS was taken"; exit 1; fi
	@echo "GDS dates self-test passed"

check:: gds-dates-selftest

# Abstract check
# Each level's LEF must have the die's size, the DEF's pins on their layers and shapes, its supply
# pins on the layers that the chip joins, and obstructions on every metal below its highest.
ABSTRACT_CHECK := python3 scripts/check_abstract.py
mpa_slice_SUPPLY_LAYERS :=
mpa_pool_SUPPLY_LAYERS := M9

.PHONY: check-abstract check-abstract-selftest
check-abstract: $(SLICE)/mpa_slice.lef $(SLICE)/final.def $(POOL)/mpa_pool.lef $(POOL)/final.def
	$(ABSTRACT_CHECK) --lef $(SLICE)/mpa_slice.lef --def $(SLICE)/final.def
	$(ABSTRACT_CHECK) --lef $(POOL)/mpa_pool.lef --def $(POOL)/final.def --supply-layers $(mpa_pool_SUPPLY_LAYERS)

# Damage a copy of a level's LEF and expect the check to fail: $(1) design, $(2) case, $(3) sed
# script, $(4) checks that must fail
define damaged_abstract
	@echo "Case $(1) $(2)"
	@sed -e '$(3)' $(BUILD)/$(1)/$(1).lef > $(HANDOFF_TRIAL)/abstract/$(1)_$(2).lef
	@if cmp -s $(BUILD)/$(1)/$(1).lef $(HANDOFF_TRIAL)/abstract/$(1)_$(2).lef; then echo "FAILED: case $(2) damaged nothing"; exit 1; fi
	@$(ABSTRACT_CHECK) --lef $(HANDOFF_TRIAL)/abstract/$(1)_$(2).lef --def $(BUILD)/$(1)/final.def \
	  --supply-layers "$($(1)_SUPPLY_LAYERS)" --expect-failure $(4)
endef

# Each damage must fail the check that it breaks: a changed size, a pin moved by a digit, a pin on
# another layer, a pin dropped, supply shapes on another layer, no obstructions, a cut-off file.
comma := ,
define abstract_selftest
$(call damaged_abstract,$(1),size,s/^  SIZE .*/  SIZE 100 BY 100 ;/,outline)
$(call damaged_abstract,$(1),moved,/^  PIN clk$$/$(comma)/^  END clk$$/s/RECT  /RECT  1/,pins)
$(call damaged_abstract,$(1),layer,/^  PIN clk$$/$(comma)/^  END clk$$/s/LAYER M\([0-9]\) ;/LAYER M1\1 ;/,pins)
$(call damaged_abstract,$(1),dropped,/^  PIN clk$$/$(comma)/^  END clk$$/d,pins)
$(call damaged_abstract,$(1),supply,/^  PIN VDD$$/$(comma)/^  END VDD$$/s/LAYER M\([0-9]\) ;/LAYER M1\1 ;/,supply)
$(call damaged_abstract,$(1),obstructions,/^  OBS$$/$(comma)/^  END$$/d,obstructions)
$(call damaged_abstract,$(1),cut,/^  PIN VSS$$/$(comma)$$d,read)
endef

check-abstract-selftest: $(SLICE)/mpa_slice.lef $(SLICE)/final.def $(POOL)/mpa_pool.lef $(POOL)/final.def
	@rm -rf $(HANDOFF_TRIAL)/abstract
	@mkdir -p $(HANDOFF_TRIAL)/abstract
	$(call abstract_selftest,mpa_slice)
	$(call abstract_selftest,mpa_pool)
	@echo "Abstract check self-test passed"

check:: check-abstract-selftest

# Pin order tables
# The integration notes include the generated table file. Run make pin-order after a floorplan
# change; make check-pin-order fails while the file differs from the routed DEFs.
PIN_ORDER := doc/pin_order.rst
PIN_ORDER_RUN := python3 scripts/pin_order.py --def $(SLICE)/final.def --def $(POOL)/final.def

.PHONY: pin-order check-pin-order check-pin-order-selftest
pin-order: $(SLICE)/final.def $(POOL)/final.def
	$(PIN_ORDER_RUN) --out $(PIN_ORDER)

check-pin-order: $(SLICE)/final.def $(POOL)/final.def
	$(PIN_ORDER_RUN) --out $(PIN_ORDER) --check

# A table with one range changed must fail, and so must a DEF with a pin that no group takes
check-pin-order-selftest: $(SLICE)/final.def $(POOL)/final.def
	@rm -rf $(HANDOFF_TRIAL)/pins
	@mkdir -p $(HANDOFF_TRIAL)/pins
	@sed '0,/ to /s/ to / to 1/' $(PIN_ORDER) > $(HANDOFF_TRIAL)/pins/changed.rst
	@if $(PIN_ORDER_RUN) --out $(HANDOFF_TRIAL)/pins/changed.rst --check; \
	  then echo "FAILED: a changed table went unseen"; exit 1; fi
	@sed 's/^    - clk + NET clk /    - clock_spare + NET clk /' $(SLICE)/final.def > $(HANDOFF_TRIAL)/pins/stray.def
	@if python3 scripts/pin_order.py --def $(HANDOFF_TRIAL)/pins/stray.def --out $(HANDOFF_TRIAL)/pins/stray.rst; \
	  then echo "FAILED: a pin outside every group went unseen"; exit 1; fi
	@echo "Pin order self-test passed"

check:: check-pin-order-selftest

# Budget figures of the routed top
# Each corner is timed in a session of its own, in the functional mode, with the slices by their
# own views at that corner. The summary fails when a timed slice pin takes more time outside than
# the slice's maximum budget, or less than its minimum, at any corner. Note that the sign-off
# command does not compare the budgets of the two levels, so only this check holds the top to them.
BUDGETS := $(POOL)/budgets
BUDGET_CORNERS := SS FF
BUDGET_THREADS := 2
BUDGET_FIGURES := python3 scripts/budget_figures.py
BUDGET_SUMMARY := $(BUDGET_FIGURES) --budgets signoff/mpa_slice.toml

$(BUDGETS)/%.ports.tsv: $(mpa_pool_ROUTED).odb $(POOL)/11_final.spef $(SLICE_ABSTRACT) $(SLICE_VIEWS)_TT.lib \
  $(SLICE_VIEWS)_FF.lib flow/pool/budgets.tcl $(FLOW_COMMON) constraints/mpa_pool.func.sdc
	@echo "Measuring the slice budgets of mpa_pool at $*"
	@mkdir -p $(BUDGETS)
	@LEVEL_DIR=$(mpa_pool_FLOW) DESIGN=mpa_pool SDC_FILE=constraints/mpa_pool.func.sdc CORNER=$* CORNERS= \
	  CLOCK_TREE_BUILT=1 SLICE_VIEWS=$(SLICE_VIEWS) SPEF_FILE=$(POOL)/11_final.spef \
	  STAGE_IN=$(mpa_pool_ROUTED).odb BUDGET_OUT=$(BUDGETS)/$* \
	  $(PNR_RUN) flow/pool/budgets.tcl > $(BUDGETS)/$*.log 2>&1 \
	  || { tail -n 20 $(BUDGETS)/$*.log; exit 1; }

$(BUDGETS)/%.ports.tsv: private PNR_THREADS := $(BUDGET_THREADS)

BUDGET_ALL_FIGURES := $(foreach corner,$(BUDGET_CORNERS),--figures $(BUDGETS)/$(corner)) --corners $(BUDGET_CORNERS)

.PHONY: budget-figures budget-figures-selftest
budget-figures: $(foreach corner,$(BUDGET_CORNERS),$(BUDGETS)/$(corner).ports.tsv) $(POOL)/mpa_pool.lef
	$(BUDGET_SUMMARY) $(BUDGET_ALL_FIGURES) \
	  $(foreach corner,SS TT FF,--views $(POOL)/mpa_pool_$(corner).lib) --out $(BUDGETS)/summary.txt

# Expect the summary to fail: $(1) case, $(2) arguments, $(3) pattern that every FAILED line must match
BUDGET_TRIAL := $(HANDOFF_TRIAL)/budgets
BUDGET_UNREAD := ^FAILED: the budget figures can.t be read

define failing_budgets
	@if $(BUDGET_FIGURES) $(2) > $(BUDGET_TRIAL)/$(1).log; then echo "FAILED: case $(1) passed"; exit 1; fi
	@grep -q '$(3)' $(BUDGET_TRIAL)/$(1).log && ! grep '^FAILED' $(BUDGET_TRIAL)/$(1).log | grep -qv '$(3)' \
	  || { grep '^FAILED' $(BUDGET_TRIAL)/$(1).log; echo "FAILED: case $(1) failed for another reason"; exit 1; }
	@echo "Case $(1): $$(grep -m 1 '^FAILED' $(BUDGET_TRIAL)/$(1).log)"
endef

# Budget figures self-test
# The summary must pass on wide budgets, fail on the lookups' maximum made too small and on the
# results' minimum made too large, and refuse malformed figures. The copies of the slice's
# configuration are made from the real one. The wide copy sets every budget to a nanosecond either
# side, and the malformed figures are read against it too, so that only their refusal can fail them.
budget-figures-selftest: $(foreach corner,$(BUDGET_CORNERS),$(BUDGETS)/$(corner).ports.tsv) $(POOL)/mpa_pool.lef
	@rm -rf $(BUDGET_TRIAL)
	@mkdir -p $(BUDGET_TRIAL)
	@sed -E 's/^(input|output)_ns = .*/\1_ns = [-1.0, 1.0]/' signoff/mpa_slice.toml > $(BUDGET_TRIAL)/wide.toml
	@sed '/^name = "lookup\*_key"/,/^$$/s/^input_ns = .*/input_ns = [-1.0, 0.0]/' $(BUDGET_TRIAL)/wide.toml \
	  > $(BUDGET_TRIAL)/tight.toml
	@sed '/^name = "result\*"/,/^$$/s/^output_ns = .*/output_ns = [0.5, 1.0]/' $(BUDGET_TRIAL)/wide.toml \
	  > $(BUDGET_TRIAL)/high.toml
	@if cmp -s signoff/mpa_slice.toml $(BUDGET_TRIAL)/wide.toml; then echo "FAILED: the wide copy changed nothing"; exit 1; fi
	@for copy in tight high; do \
	  if cmp -s $(BUDGET_TRIAL)/wide.toml $(BUDGET_TRIAL)/$$copy.toml; then echo "FAILED: the $$copy copy changed nothing"; exit 1; fi; \
	done

	@$(BUDGET_FIGURES) --budgets $(BUDGET_TRIAL)/wide.toml $(BUDGET_ALL_FIGURES) > $(BUDGET_TRIAL)/wide.log \
	  || { tail -n 20 $(BUDGET_TRIAL)/wide.log; echo "FAILED: figures within wide budgets failed"; exit 1; }
	@echo "Case wide: $$(tail -n 1 $(BUDGET_TRIAL)/wide.log)"
	$(call failing_budgets,tight,--budgets $(BUDGET_TRIAL)/tight.toml $(BUDGET_ALL_FIGURES),^FAILED: lookups at .* than their maximum budget)
	$(call failing_budgets,high,--budgets $(BUDGET_TRIAL)/high.toml $(BUDGET_ALL_FIGURES),^FAILED: results at .* than their minimum budget)

	@grep -v 'u_slice3' $(BUDGETS)/SS.clocks.tsv > $(BUDGET_TRIAL)/slice.clocks.tsv
	@cp $(BUDGETS)/SS.ports.tsv $(BUDGET_TRIAL)/slice.ports.tsv
	@cp $(BUDGETS)/SS.clocks.tsv $(BUDGET_TRIAL)/group.clocks.tsv
	@awk -F '\t' '$$4 != "enable"' $(BUDGETS)/SS.ports.tsv > $(BUDGET_TRIAL)/group.ports.tsv
	@cp $(BUDGETS)/SS.clocks.tsv $(BUDGET_TRIAL)/column.clocks.tsv
	@cut -f 1-15 $(BUDGETS)/SS.ports.tsv > $(BUDGET_TRIAL)/column.ports.tsv
	@cp $(BUDGETS)/SS.clocks.tsv $(BUDGET_TRIAL)/figure.clocks.tsv
	@awk -F '\t' -v OFS='\t' 'NR == 2 { $$16 = "nan" } 1' $(BUDGETS)/SS.ports.tsv > $(BUDGET_TRIAL)/figure.ports.tsv
	@grep -v clock_tree_path $(POOL)/mpa_pool_SS.lib > $(BUDGET_TRIAL)/flat.lib
	$(call failing_budgets,slice,--budgets $(BUDGET_TRIAL)/wide.toml --figures $(BUDGET_TRIAL)/slice,$(BUDGET_UNREAD))
	$(call failing_budgets,group,--budgets $(BUDGET_TRIAL)/wide.toml --figures $(BUDGET_TRIAL)/group,$(BUDGET_UNREAD))
	$(call failing_budgets,column,--budgets $(BUDGET_TRIAL)/wide.toml --figures $(BUDGET_TRIAL)/column,$(BUDGET_UNREAD))
	$(call failing_budgets,figure,--budgets $(BUDGET_TRIAL)/wide.toml --figures $(BUDGET_TRIAL)/figure,$(BUDGET_UNREAD))
	$(call failing_budgets,corner,--budgets $(BUDGET_TRIAL)/wide.toml --figures $(BUDGETS)/SS --corners SS FF,$(BUDGET_UNREAD))
	$(call failing_budgets,view,--budgets $(BUDGET_TRIAL)/wide.toml --figures $(BUDGETS)/SS --views $(BUDGET_TRIAL)/flat.lib,$(BUDGET_UNREAD))
	@echo "Budget figures self-test passed"

check:: budget-figures-selftest
