# ----------------------------------------------------------------------------
# grade.mk - release 2.0, the 1.125 GHz grade in release 1.3's slot
# ----------------------------------------------------------------------------
# Release 1.3's function, synthesized and laid out again with core_clk at
# 888 ps. The layout stages are release 1.0's, run by a second make in
# G2_BUILD with the grade's constraints (constraints/*_1125.sdc), its
# layout values (grade_1125/settings.tcl) and release 1.3's pin table.

G2_NAME     := $(DESIGN)_1125
G2_BUILD    := build/$(G2_NAME)
G2_SRC      := $(G2_BUILD)/src
G2_PATCHES  := $(sort $(wildcard grade_1125/*.patch))
G2_RTL      := $(patsubst rtl/%,$(G2_SRC)/rtl/%,$(BASE_RTL))
G2_SETTINGS := grade_1125/settings.tcl
G2_PINS     := grade_1125/slot_pins.txt

# ============================================================================
# Sources
# ============================================================================

# Release 1.3's patched RTL, with the grade's own patches on top, each
# without fuzz. The bench, model and vectors are release 1.3's, unchanged.
$(G2_BUILD)/stamps/src.hash: FORCE $(OV_SRC)/applied
	$(call content_hash,$@,$(OV_RTL) $(G2_PATCHES),)

$(G2_SRC)/applied: $(G2_BUILD)/stamps/src.hash
	@rm -rf $(G2_SRC) && mkdir -p $(G2_SRC)
	@cp -r $(OV_SRC)/rtl $(G2_SRC)/
	@for patch in $(G2_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(G2_SRC) < $$patch \
	    || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "grade: sources of release 2.0 in $(G2_SRC)"

$(G2_RTL): $(G2_SRC)/applied

.PHONY: g2-src
g2-src: $(G2_SRC)/applied $(OV_SRC)/applied

# ============================================================================
# Layout
# ============================================================================

# $(call g2_make,TARGETS) runs release 1.0's stages in the grade's build
g2_make = $(MAKE) --no-print-directory BUILD=$(G2_BUILD) SDC_SUFFIX=_1125 \
  RTL='$(G2_RTL)' FLOW_SETTINGS=$(G2_SETTINGS) FLOORPLAN_INPUTS=$(G2_PINS) \
  FLOW_SPARE_UNITS=eco/spares/units.txt PICTURE=runs/chives_dbf_1125_place.png $1

G2_STEPS := synth floorplan pdn place-global place place-timing cts groute route route-timing fill gds check-floorplan equivalence

.PHONY: $(addprefix g2-,$(G2_STEPS))
$(addprefix g2-,$(G2_STEPS)): g2-%: g2-src
	$(call g2_make,$*)

# make g2-classes-STAGE: the worst path of each class on that stage
.PHONY: g2-classes-%
g2-classes-%: g2-src
	$(call g2_make,$(G2_BUILD)/reports/$*_classes.tsv)

# Hand-off views and the chip-level session of release 2.0, from its own
# layout at its own period
.PHONY: g2-views g2-chip
g2-views: g2-src
	$(call g2_make,views test-views)

g2-chip: g2-src
	$(call g2_make,chip-session)

# Early sign-off of the placed layout
G2_EARLY_OUT ?= build/signoff/$(G2_NAME).early

.PHONY: g2-early
g2-early: g2-place-global
	signoff run signoff/$(G2_NAME).toml --early $(G2_BUILD)/4_1_gplace.def --out $(G2_EARLY_OUT)

# The pin table is release 1.3's: regenerate it with make g2-pins, and
# make check-g2-pins compares it with release 1.3's filled DEF
.PHONY: g2-pins check-g2-pins test-g2-pins
g2-pins: $(OV_BUILD)/7_1_fill.def
	python3 scripts/slot_pins.py $< $(G2_PINS)

check-g2-pins: $(OV_BUILD)/7_1_fill.def
	python3 scripts/slot_pins.py $< $(G2_PINS) --check
