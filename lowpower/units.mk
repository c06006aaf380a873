# ----------------------------------------------------------------------------
# units.mk - equivalence of the units that release 4.0's RTL patch changes
# ----------------------------------------------------------------------------
# Each unit that lowpower/rtl.patch changes (mac_lane, rot_lane) is proved
# against release 1.3's RTL of that unit, for every LANE with which the top
# places it. Both RTLs are synthesized alike, equal registers merging on
# each side, and each netlist is proved equal to its own RTL with the
# synthesis hints (registers free, so release 1.3's operand copies may
# merge with the registers that they copy); then the two netlists are
# proved equal register by register, a clock gate standing for the enable
# of its flip-flops (tools/tools.mk: synthesize_unit, prove_unit_pairs).

LP_UNITS       := mac_lane rot_lane
LP_UNIT_DIR    := $(LP_BUILD)/units
LP_UNIT_LANES  := 0 1 2 3

# Sources of each unit, and the registers whose enables synthesis turns
# into clock gates, as named inside the unit (none but the wrappers')
LP_UNIT_FILES_mac_lane := rtl/chives_pkg.sv rtl/clk_gate.sv rtl/mac_lane.sv
LP_UNIT_FILES_rot_lane := rtl/chives_pkg.sv rtl/clk_gate.sv rtl/sram_step.sv rtl/rot_lane.sv

lp_unit_golden  = $(addprefix $(OV_SRC)/,$(LP_UNIT_FILES_$1))
lp_unit_revised = $(addprefix $(LP_SRC)/,$(LP_UNIT_FILES_$1))

$(LP_UNIT_DIR)/stamps/units.hash: FORCE $(LP_SRC)/applied
	$(call content_hash,$@,$(foreach unit,$(LP_UNITS),$(call lp_unit_golden,$(unit)) $(call lp_unit_revised,$(unit))) \
	  $(UNIT_EQUIV_FILES),$(SYNTH_VERSION) $(EQUIV_VERSION) $(UNIT_PERIOD_PS))

# $(LP_UNIT_DIR)/UNIT_LANE/pass
define lp_unit_rule
$(LP_UNIT_DIR)/$1_%/pass: $(LP_UNIT_DIR)/stamps/units.hash
	@rm -f $$@
	$$(call synthesize_unit,$1,LANE=$$*,$$(call lp_unit_golden,$1),,,$$(@D)/golden)
	$$(call synthesize_unit,$1,LANE=$$*,$$(call lp_unit_revised,$1),,,$$(@D)/revised)
	$$(call prove_unit_pairs,$1,$$(@D)/golden,$$(@D)/revised,$$(@D)/pairs)
	@touch $$@
endef
$(foreach unit,$(LP_UNITS),$(eval $(call lp_unit_rule,$(unit))))

.PHONY: lp-unit-equivalence test-lp-unit-equivalence
lp-unit-equivalence: lp-src $(foreach unit,$(LP_UNITS),$(foreach lane,$(LP_UNIT_LANES),$(LP_UNIT_DIR)/$(unit)_$(lane)/pass))

# Bad copies of release 4.0's units must fail the register by register
# proof in every lane: a MAC lane whose accumulators load on their slots
# with no product at hand (the valid term left out of the gate's enable),
# and a rotation lane whose imaginary products take the low weight half
# for the step's
LP_UNIT_TEST := $(LP_UNIT_DIR)/test
lp_bad_mac_lane := s/assign beam_load = {BEAMS{prod_valid}} \& (beam_clear | beam_add);/assign beam_load = beam_clear | beam_add;/
lp_bad_rot_lane := s/assign im_di_high = op_step\[13:7\];/assign im_di_high = op_step[6:0];/

$(LP_UNIT_TEST)/%/rtl.sv: $(LP_SRC)/applied
	@mkdir -p $(@D)
	@sed '$(lp_bad_$*)' $(LP_SRC)/rtl/$*.sv > $@
	@! cmp -s $@ $(LP_SRC)/rtl/$*.sv || { echo "lowpower: the bad copy of $*.sv is not changed"; exit 1; }

define lp_unit_test_rule
$(LP_UNIT_TEST)/$1_%/fails: $(LP_UNIT_TEST)/$1/rtl.sv $(LP_UNIT_DIR)/$1_%/pass
	@mkdir -p $$(@D)
	@bash scripts/expect_fail.sh bad_$1_$$* '$$(UNIT_DIFFERS)' $$(call unit_pairs_log,$$(@D)/pairs) \
	  $$(MAKE) --no-print-directory $$(LP_UNIT_TEST)/$1_$$*/pairs/pass
	@touch $$@

$(LP_UNIT_TEST)/$1_%/pairs/pass:
	$$(call synthesize_unit,$1,LANE=$$*,$$(filter-out %/$1.sv,$$(call lp_unit_revised,$1)) $$(LP_UNIT_TEST)/$1/rtl.sv,,,$$(LP_UNIT_TEST)/$1_$$*/revised)
	$$(call prove_unit_pairs,$1,$$(LP_UNIT_DIR)/$1_$$*/golden,$$(LP_UNIT_TEST)/$1_$$*/revised,$$(LP_UNIT_TEST)/$1_$$*/pairs)
	@touch $$@
endef
$(foreach unit,$(LP_UNITS),$(eval $(call lp_unit_test_rule,$(unit))))

test-lp-unit-equivalence: lp-src $(foreach unit,$(LP_UNITS),$(foreach lane,$(LP_UNIT_LANES),$(LP_UNIT_TEST)/$(unit)_$(lane)/fails))
