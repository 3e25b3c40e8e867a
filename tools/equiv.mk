# Equivalence of the routed netlists with the RTL

EQUIV_THREADS := 4
EQUIV_WALL_S := 3600

# A proof that gives no answer (exit 2) passes as open only where the pending list has a row for
# equiv/LEVEL. A difference always fails.
EQUIV_PENDING ?= signoff/pending
EQUIV_LIBS = $(shell printf 'source flow/common/platform.tcl\nputs [concat [corner_libs SS] $$macro_libs]\n' | tclsh)

# Levels
# The top is proven with the slices as black boxes, since the slice is proven on its own. Its
# slices' scan inputs are held at 0 in the stitched netlists, as the RTL has them, because a box's
# pins are compared and the slice's own proof shows that scan_in is not read while scan_en is low.
EQUIV_LEVELS := mpa_slice mpa_pool
EQUIV_RTL_mpa_slice = $(mpa_slice_RTL)
EQUIV_RTL_mpa_pool = $(mpa_pool_RTL) $(SLICE_ONLY_RTL)
EQUIV_CLOCKS_mpa_slice := clk
EQUIV_CLOCKS_mpa_pool := clk cfg_clk
EQUIV_BOXES_mpa_pool := mpa_slice
EQUIV_TIES_mpa_pool := mpa_slice.scan_in

# Steps
# The slice's routed netlist is proven against its RTL in one step. The routed top in one step
# gave no answer, since its split clock gates leave registers without a partner. It is proven in
# two: the RTL against the synthesized netlist, with registers free, and that netlist against the
# routed one, register by register, which the synthesis allows because it keeps every register
# under its own name and polarity. Both start from any state, so together they show that every
# power-up of the routed top acts as one of the RTL.
EQUIV_STEPS_mpa_slice := routed
EQUIV_STEPS_mpa_pool := synthesis layout
EQUIV_NETLIST_routed := 11_final.v
EQUIV_NETLIST_synthesis := 1_synth.v
EQUIV_NETLIST_layout := 11_final.v
EQUIV_GOLDEN_layout := synthesis
EQUIV_PAIRED_layout := --pair-registers --fold-gate-copies
EQUIV_STITCHED := routed layout

# Planted differences
# The top's gate is taken before the register of a result port, so that the difference reaches the
# port at the next edge from any state. A gate deep in a spine station gave no answer in either
# step, since no run carried its effect to a port.
EQUIV_PLANT_PORT_mpa_pool := result*_valid

# Clock gate copies
# eqcheck 0.14.0 reports no difference in a paired job whose candidate holds copies of a clock
# gate, and ends any change as unmatched-registers (exit 2). prepare.py therefore drives each copy
# (*_splitN) from the gate it copies, after it has found the copy's clock, enable and test pins on
# the gate's nets or on nets buffered from them. It refuses the job on any other copy.
EQUIV_FOLD_REFUSAL := or buffered from it

# Reference of a level: $(1) design
define equivalence_reference
$(BUILD)/$(1)/equiv/in/ref.v: $$(EQUIV_RTL_$(1)) tools/equiv.mk
	@echo "Writing the reference of $(1)"
	@mkdir -p $$(@D)
	@$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  $$(addprefix --blackbox ,$$(EQUIV_BOXES_$(1))) --remove-port scan_out \
	  --threads $$(EQUIV_THREADS) --findings $$@.findings -o $$@ $$(EQUIV_RTL_$(1)) \
	  > $(BUILD)/$(1)/equiv/ref.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
endef

# Preparation of a job: $(1) design, $(2) step, $(3) job name, $(4) further options of prepare.py
# The golden is the RTL's reference, or the candidate of the step named by EQUIV_GOLDEN_<step>.
# Scan is held off (scan_en at 0) and scan_out is taken off both sides.
define equivalence_prepare
python3 tools/equiv/prepare.py --top $(1) --netlist $(BUILD)/$(1)/$(EQUIV_NETLIST_$(2)) \
  --folder $(BUILD)/$(1)/equiv --job $(3).yaml --candidate in/$(3).v \
  --golden in/$(or $(EQUIV_GOLDEN_$(2)),ref).v $(EQUIV_PAIRED_$(2)) $(4) \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) \
  --hold-low scan_en --remove-output scan_out \
  $(if $(filter $(2),$(EQUIV_STITCHED)),$(addprefix --tie ,$(EQUIV_TIES_$(1)))) \
  --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)
endef

# Job of a step: $(1) design, $(2) step, $(3) job name, $(4) further options of prepare.py
define equivalence_job
$(BUILD)/$(1)/equiv/$(3).yaml: $(BUILD)/$(1)/$$(EQUIV_NETLIST_$(2)) $(BUILD)/$(1)/equiv/in/ref.v \
  tools/equiv/prepare.py $$(if $$(EQUIV_GOLDEN_$(2)),$(BUILD)/$(1)/equiv/$$(EQUIV_GOLDEN_$(2)).yaml) FORCE
	@$$(call equivalence_prepare,$(1),$(2),$(3),$(4))
endef

# Run of a job: $(1) design, $(2) job name
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs in in/.
define equivalence_run
cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV_RUN) $(2).yaml > $(2).log 2>&1
endef

# Proof of a step: $(1) design, $(2) step
# A step runs after the step whose candidate is its golden. The subshell keeps the pending list
# read from the project's root.
define equivalence_step
$(call equivalence_job,$(1),$(2),$(2))

.PHONY: equiv-$(1)-$(2)
equiv-$(1)-$(2): $(BUILD)/$(1)/equiv/$(2).yaml $$(if $$(EQUIV_GOLDEN_$(2)),equiv-$(1)-$$(EQUIV_GOLDEN_$(2)))
	@echo "Proving $(1), step $(2)"
	@($(call equivalence_run,$(1),$(2))); \
	  status=$$$$?; grep -h "Verdict" $$(realpath $(BUILD)/$(1)/equiv)/$(2).log; \
	  if [ $$$$status -ne 0 ]; then tail -n 20 $$(realpath $(BUILD)/$(1)/equiv)/$(2).log; \
	  echo "eqcheck exit $$$$status on $(1), step $(2)"; \
	  if [ $$$$status -eq 2 ] && python3 scripts/pending.py --pending $(EQUIV_PENDING) --key equiv/$(1); \
	  then exit 0; fi; exit 1; fi
endef

# Selftest of a step: $(1) design, $(2) step
# The candidate gets one AND gate before a flip-flop changed to an OR gate, and only a difference
# (exit 1) passes.
define equivalence_selftest
$(call equivalence_job,$(1),$(2),$(2).planted,--plant-difference $$(if $$(EQUIV_PLANT_PORT_$(1)),--plant-port '$$(EQUIV_PLANT_PORT_$(1))'))

.PHONY: equiv-selftest-$(1)-$(2)
equiv-selftest-$(1)-$(2): $(BUILD)/$(1)/equiv/$(2).planted.yaml
	@echo "Proving $(1), step $(2), with one planted difference"
	@($(call equivalence_run,$(1),$(2).planted)); \
	  status=$$$$?; log=$$$$(realpath $(BUILD)/$(1)/equiv)/$(2).planted.log; grep -h "Verdict" $$$$log; \
	  if [ $$$$status -eq 1 ]; then echo "equiv selftest $(1) $(2): PASS (difference found)"; \
	  else echo "equiv selftest $(1) $(2): FAIL (eqcheck exit $$$$status, not a difference)"; exit 1; fi
endef

# Selftest of the fold of a step: $(1) design, $(2) step
# One clock gate copy gets the enable of another gate, and only a refused job passes.
define equivalence_fold_selftest
.PHONY: equiv-selftest-$(1)-$(2)-fold
equiv-selftest-$(1)-$(2)-fold: $(BUILD)/$(1)/$$(EQUIV_NETLIST_$(2)) $(BUILD)/$(1)/equiv/in/ref.v \
  $$(if $$(EQUIV_GOLDEN_$(2)),$(BUILD)/$(1)/equiv/$$(EQUIV_GOLDEN_$(2)).yaml)
	@echo "Preparing $(1), step $(2), with one clock gate copy on another enable"
	@log=$(BUILD)/$(1)/equiv/$(2).miswired.log; \
	  $$(call equivalence_prepare,$(1),$(2),$(2).miswired,--plant-copy-fault) > $$$$log 2>&1; \
	  status=$$$$?; cat $$$$log; \
	  if [ $$$$status -eq 1 ] && grep -qF "$(EQUIV_FOLD_REFUSAL)" $$$$log; \
	  then echo "equiv selftest $(1) $(2) fold: PASS (copy refused)"; \
	  else echo "equiv selftest $(1) $(2) fold: FAIL (prepare.py exit $$$$status)"; exit 1; fi
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equivalence_reference,$(level))))
$(foreach level,$(EQUIV_LEVELS),$(foreach step,$(EQUIV_STEPS_$(level)),\
  $(eval $(call equivalence_step,$(level),$(step)))\
  $(eval $(call equivalence_selftest,$(level),$(step)))\
  $(if $(filter --fold-gate-copies,$(EQUIV_PAIRED_$(step))),\
    $(eval $(call equivalence_fold_selftest,$(level),$(step))))))

.PHONY: $(foreach level,$(EQUIV_LEVELS),equiv-$(level)) equiv equiv-selftest
$(foreach level,$(EQUIV_LEVELS),$(eval equiv-$(level): $(foreach step,$(EQUIV_STEPS_$(level)),equiv-$(level)-$(step))))
equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))
equiv-selftest: $(foreach level,$(EQUIV_LEVELS),$(foreach step,$(EQUIV_STEPS_$(level)),\
  equiv-selftest-$(level)-$(step) \
  $(if $(filter --fold-gate-copies,$(EQUIV_PAIRED_$(step))),equiv-selftest-$(level)-$(step)-fold)))
