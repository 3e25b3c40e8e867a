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
# own views at that corner.
BUDGETS := $(POOL)/budgets
BUDGET_CORNERS := SS FF
BUDGET_THREADS := 2
BUDGET_SUMMARY := python3 scripts/budget_figures.py --budgets signoff/mpa_slice.toml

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

.PHONY: budget-figures budget-figures-selftest
budget-figures: $(foreach corner,$(BUDGET_CORNERS),$(BUDGETS)/$(corner).ports.tsv) $(POOL)/mpa_pool.lef
	$(BUDGET_SUMMARY) $(foreach corner,$(BUDGET_CORNERS),--figures $(BUDGETS)/$(corner)) \
	  $(foreach corner,SS TT FF,--views $(POOL)/mpa_pool_$(corner).lib) --out $(BUDGETS)/summary.txt

# The summary must refuse figures with a slice, a group or a column missing, and a view without
# insertion delays
budget-figures-selftest: $(BUDGETS)/SS.ports.tsv $(POOL)/mpa_pool.lef
	@rm -rf $(HANDOFF_TRIAL)/budgets
	@mkdir -p $(HANDOFF_TRIAL)/budgets
	@grep -v 'u_slice3' $(BUDGETS)/SS.clocks.tsv > $(HANDOFF_TRIAL)/budgets/slice.clocks.tsv
	@cp $(BUDGETS)/SS.ports.tsv $(HANDOFF_TRIAL)/budgets/slice.ports.tsv
	@cp $(BUDGETS)/SS.clocks.tsv $(HANDOFF_TRIAL)/budgets/group.clocks.tsv
	@awk -F '\t' '$$4 != "enable"' $(BUDGETS)/SS.ports.tsv > $(HANDOFF_TRIAL)/budgets/group.ports.tsv
	@cp $(BUDGETS)/SS.clocks.tsv $(HANDOFF_TRIAL)/budgets/column.clocks.tsv
	@cut -f 1-11 $(BUDGETS)/SS.ports.tsv > $(HANDOFF_TRIAL)/budgets/column.ports.tsv
	@for case in slice group column; do \
	  if $(BUDGET_SUMMARY) --figures $(HANDOFF_TRIAL)/budgets/$$case > $(HANDOFF_TRIAL)/budgets/$$case.log; \
	  then echo "FAILED: figures with a $$case missing were read"; exit 1; \
	  else echo "Case $$case: $$(tail -n 1 $(HANDOFF_TRIAL)/budgets/$$case.log)"; fi; \
	done
	@grep -v clock_tree_path $(POOL)/mpa_pool_SS.lib > $(HANDOFF_TRIAL)/budgets/flat.lib
	@if $(BUDGET_SUMMARY) --figures $(BUDGETS)/SS --views $(HANDOFF_TRIAL)/budgets/flat.lib \
	  > $(HANDOFF_TRIAL)/budgets/view.log; then echo "FAILED: a view without insertion delay was read"; exit 1; \
	  else echo "Case view: $$(tail -n 1 $(HANDOFF_TRIAL)/budgets/view.log)"; fi
	@echo "Budget figures self-test passed"

check:: budget-figures-selftest
