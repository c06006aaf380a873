# ----------------------------------------------------------------------------
# lowpower.mk - release 4.0, the power-recovered 1.0625 GHz grade
# ----------------------------------------------------------------------------
# Release 1.3's function in release 1.3's slot, synthesized and laid out
# again at 941 ps with release 1.0's constraints, release 2.0's stages
# (spare groups, the routed hold stage again, fill) and the power measures
# of lowpower/. The stages run by a second make in LP_BUILD with the
# grade's layout values (lowpower/settings.tcl) and release 1.3's pin table.

LP_NAME     := $(DESIGN)_lowpower
LP_BUILD    := build/$(LP_NAME)
LP_SRC      := $(LP_BUILD)/src
LP_PATCHES  := grade_1125/tb.patch lowpower/rtl.patch
LP_RTL      := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(BASE_RTL))
LP_BENCH    := $(LP_SRC)/tb/chives_dbf_tb.sv
LP_SETTINGS := lowpower/settings.tcl
LP_PINS     := grade_1125/slot_pins.txt
LP_SIGNOFF_OUT ?= build/signoff/$(LP_NAME)
# The grid is release 1.0's, with the shared bump file; release 4.0's own
# document holds its table and the bump currents at its own power
LP_GRID     := doc/power_grid_lowpower.rst

# The band of the targets check, a half point either side of the filled
# layout's 50.8% on which the chosen measures stand, fixed once with the
# floorplan check's bands in lowpower/settings.tcl
LP_UTILIZATION_BAND := 50.3 51.3

# ============================================================================
# Sources
# ============================================================================

# Release 1.3's patched RTL and bench, then release 2.0's bench patch and
# release 4.0's RTL patch, each without fuzz. Release 1.3's copies are read,
# never written; the model and vectors are release 1.3's, unchanged.
LP_OV_BENCH := $(patsubst tb/%,$(OV_SRC)/tb/%,$(wildcard tb/*.sv tb/models/*.sv))

$(LP_BUILD)/stamps/src.hash: FORCE $(OV_SRC)/applied
	$(call content_hash,$@,$(OV_RTL) $(LP_OV_BENCH) $(LP_PATCHES),)

$(LP_SRC)/applied: $(LP_BUILD)/stamps/src.hash
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r $(OV_SRC)/rtl $(OV_SRC)/tb $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(LP_SRC) < $$patch \
	    || { echo "lowpower: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "lowpower: sources and bench of release 4.0 in $(LP_SRC)"

$(LP_RTL) $(LP_BENCH): $(LP_SRC)/applied

.PHONY: lp-src
lp-src: $(LP_SRC)/applied overflow-src

# ============================================================================
# Layout
# ============================================================================

# Placement and repair price the power of the bench's workload: its port
# traffic on release 4.0's RTL, as VCD
LP_POWER_VCD := $(LP_BUILD)/power/workload.vcd

$(LP_BUILD)/stamps/workload_vcd.hash: FORCE $(LP_SRC)/applied
	$(call content_hash,$@,$(LP_RTL) $(LP_BENCH) $(SRAM_MODELS),$(SIM_VERSION))

$(LP_POWER_VCD): $(LP_BUILD)/stamps/workload_vcd.hash
	@mkdir -p $(@D)
	@printf '%s\n' $(LP_RTL) $(LP_BENCH) $(SRAM_MODELS) $(CELL_MODELS) > $(@D)/workload_rtl.f
	@echo "lowpower: workload on release 4.0's RTL -> $@"
	@$(call simulate_vcd,chives_dbf_tb,$(@D)/workload_rtl.f,+test=workload +period_ns=0.941,$@.new) \
	  > $(@D)/workload_rtl.log 2>&1 || { tail -n 20 $(@D)/workload_rtl.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/workload_rtl.log || { echo "lowpower: the workload failed on the RTL"; exit 1; }
	@mv -f $@.new $@

# $(call lp_make,TARGETS) runs release 1.0's stages in release 4.0's build
lp_make = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL='$(LP_RTL)' \
  FLOW_SETTINGS=$(LP_SETTINGS) FLOORPLAN_INPUTS=$(LP_PINS) FLOW_POWER_VCD=$(LP_POWER_VCD) \
  GRID_TABLE=$(LP_GRID) GRID_NOTES=lowpower/grid_notes.rst FLOW_SPARE_UNITS=eco/spares/units.txt PICTURE=$(LP_BUILD)/place.png $1

LP_STEPS := synth floorplan pdn bumps place-global place place-timing cts groute route route-timing fill gds \
            check-floorplan check-layout test-check-floorplan equivalence

.PHONY: $(addprefix lp-,$(LP_STEPS))
$(addprefix lp-,$(LP_STEPS)): lp-%: lp-src $(LP_POWER_VCD)
	+$(call lp_make,$*)

# make lp-classes-STAGE: the worst path of each class on that stage
.PHONY: lp-classes-%
lp-classes-%: lp-src $(LP_POWER_VCD)
	+$(call lp_make,$(LP_BUILD)/reports/$*_classes.tsv)

# Early sign-off of the placed layout
LP_EARLY_OUT ?= build/signoff/$(LP_NAME).early

.PHONY: lp-early
lp-early: lp-place-global
	signoff run signoff/$(LP_NAME).toml --early $(LP_BUILD)/4_1_gplace.def --out $(LP_EARLY_OUT)
include lowpower/power.mk
include lowpower/trials.mk
include lowpower/units.mk
include lowpower/checks.mk
