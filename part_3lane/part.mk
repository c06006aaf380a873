# ----------------------------------------------------------------------------
# part.mk - release 3.0, the three-lane part
# ----------------------------------------------------------------------------
# Release 1.3's function with LANES = 3 (one subcarrier every 11 cycles),
# 11 SRAM macros and an outline of its own at 52% utilization, synthesized
# and laid out at 941 ps with release 1.0's constraints. The layout stages
# are release 1.0's, run by a second make in P3_BUILD, with the part's own
# floorplan script and check, layout values and bump file.

P3_NAME      := $(DESIGN)_3lane
P3_BUILD     := build/$(P3_NAME)
P3_SRC       := $(P3_BUILD)/src
P3_PATCHES   := grade_1125/tb.patch part_3lane/rtl.patch part_3lane/tb.patch
P3_RTL       := $(patsubst rtl/%,$(P3_SRC)/rtl/%,$(BASE_RTL))
P3_BENCH     := $(P3_SRC)/tb/chives_dbf_tb.sv
P3_SETTINGS  := part_3lane/settings.tcl
P3_FLOORPLAN := part_3lane/floorplan.tcl
P3_CHECK     := part_3lane/check_floorplan.tcl
P3_BUMPS     := signoff/$(P3_NAME).bumps.toml
P3_GRID      := doc/power_grid_3lane.rst

# ============================================================================
# Sources
# ============================================================================

# Release 1.3's patched RTL and bench, then release 2.0's bench alignment
# and the part's own RTL and bench patches, each without fuzz. Release
# 1.3's copies are read, never written; the model and vectors are its own.
P3_OV_BENCH := $(patsubst tb/%,$(OV_SRC)/tb/%,$(wildcard tb/*.sv tb/models/*.sv))

$(P3_BUILD)/stamps/src.hash: FORCE $(OV_SRC)/applied
	$(call content_hash,$@,$(OV_RTL) $(P3_OV_BENCH) $(P3_PATCHES),)

$(P3_SRC)/applied: $(P3_BUILD)/stamps/src.hash
	@rm -rf $(P3_SRC) && mkdir -p $(P3_SRC)
	@cp -r $(OV_SRC)/rtl $(OV_SRC)/tb $(P3_SRC)/
	@for patch in $(P3_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(P3_SRC) < $$patch \
	    || { echo "part: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "part: sources and bench of release 3.0 in $(P3_SRC)"

$(P3_RTL) $(P3_BENCH): $(P3_SRC)/applied

.PHONY: p3-src
p3-src: $(P3_SRC)/applied overflow-src

# ============================================================================
# Layout
# ============================================================================

# $(call p3_make,TARGETS) runs release 1.0's stages in the part's build
p3_make = $(MAKE) --no-print-directory BUILD=$(P3_BUILD) RTL='$(P3_RTL)' \
  FLOW_SETTINGS=$(P3_SETTINGS) FLOORPLAN_SCRIPT=$(P3_FLOORPLAN) FLOORPLAN_INPUTS='grade_1125/slot_pins.txt part_3lane/pin_order.tcl' \
  FLOORPLAN_CHECK=$(P3_CHECK) FLOORPLAN_CASES=part_3lane/cases/cases.txt \
  BUMPS_FILE=$(P3_BUMPS) GRID_TABLE=$(P3_GRID) GRID_NOTES=part_3lane/grid_notes.rst \
  FLOW_SPARE_UNITS=eco/spares/units.txt PICTURE=$(P3_BUILD)/place.png $1

P3_STEPS := synth floorplan pdn bumps place-global place place-timing cts groute route route-timing fill gds \
            check-floorplan check-layout test-check-floorplan equivalence picture

.PHONY: $(addprefix p3-,$(P3_STEPS))
$(addprefix p3-,$(P3_STEPS)): p3-%: p3-src
	+$(call p3_make,$*)

# make p3-classes-STAGE: the worst path of each class on that stage
.PHONY: p3-classes-%
p3-classes-%: p3-src
	+$(call p3_make,$(P3_BUILD)/reports/$*_classes.tsv)

# The final layout's cells by threshold flavour, with the spare groups
P3_PICTURE := runs/chives_dbf_3lane.png

$(P3_PICTURE): $(P3_BUILD)/7_1_fill.def $(P3_BUILD)/reports/spare_cells.txt scripts/vt_picture.py scripts/eco_picture.py
	python3 scripts/vt_picture.py $(P3_BUILD)/7_1_fill.def $(P3_BUILD)/reports/spare_cells.txt $@ $(GDS_LEFS)
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

.PHONY: p3-layout-picture
p3-layout-picture: $(P3_PICTURE)

# Track use across the channel clear of the step memories, at release
# 1.0's four cuts scaled to the part's die: route guides of global routing
# and wires of the filled layout
P3_CUTS    := 9.5 66.5 161.4 218.4
P3_CHANNEL := --low 43.08 --high 61.70

$(P3_BUILD)/6_1_groute.guide: $(P3_BUILD)/6_1_groute.odb part_3lane/write_guides.tcl
	@GUIDE_DB=$< GUIDE_OUT=$@ taskset -c $(FLOW_CPUS) $(PNR) part_3lane/write_guides.tcl > $(P3_BUILD)/logs/guides.log 2>&1 \
	  || { tail -n 20 $(P3_BUILD)/logs/guides.log; exit 1; }

.PHONY: p3-channel
p3-channel: $(P3_BUILD)/6_1_groute.guide
	@for cut in $(P3_CUTS); do \
	  echo "global route:"; python3 scripts/channel_usage.py $(P3_BUILD)/7_1_fill.def --cut $$cut $(P3_CHANNEL) --guides $< || exit 1; \
	  echo "routed:"; python3 scripts/channel_usage.py $(P3_BUILD)/7_1_fill.def --cut $$cut $(P3_CHANNEL) || exit 1; \
	done

# Guides with an unread line or none at all, and a DEF without its supply
# straps, must each stop the cut reading
P3_CHANNEL_TEST := $(P3_BUILD)/test_channel
P3_CHANNEL_READ  = python3 scripts/channel_usage.py --cut $(word 3,$(P3_CUTS)) $(P3_CHANNEL)

.PHONY: test-p3-channel
test-p3-channel: $(P3_BUILD)/6_1_groute.guide
	@mkdir -p $(P3_CHANNEL_TEST)
	@{ head -n 5 $<; echo 'stray words'; } > $(P3_CHANNEL_TEST)/unread.guide
	@bash scripts/expect_fail.sh unread_guide 'unread line 6' $(P3_CHANNEL_TEST)/unread.log \
	  $(P3_CHANNEL_READ) $(P3_BUILD)/7_1_fill.def --guides $(P3_CHANNEL_TEST)/unread.guide
	@: > $(P3_CHANNEL_TEST)/empty.guide
	@bash scripts/expect_fail.sh empty_guide 'holds no guide' $(P3_CHANNEL_TEST)/empty.log \
	  $(P3_CHANNEL_READ) $(P3_BUILD)/7_1_fill.def --guides $(P3_CHANNEL_TEST)/empty.guide
	@sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(P3_BUILD)/7_1_fill.def > $(P3_CHANNEL_TEST)/no_straps.def
	@bash scripts/expect_fail.sh no_straps 'has no SPECIALNETS section' $(P3_CHANNEL_TEST)/no_straps.log \
	  $(P3_CHANNEL_READ) $(P3_CHANNEL_TEST)/no_straps.def --guides $<

# Global route demand of each gcell on M2 to M7, with the gcells over the
# router's derated capacity
P3_CONGESTION_MAP := runs/congestion_3lane.png

$(P3_CONGESTION_MAP): $(P3_BUILD)/6_1_groute.guide $(P3_BUILD)/reports/6_1_congestion.rpt part_3lane/congestion_map.py
	python3 part_3lane/congestion_map.py $< $(P3_BUILD)/reports/6_1_congestion.rpt $(P3_BUILD)/4_1_gplace.def $@ $(MACRO_LEFS)
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

.PHONY: p3-congestion-map
p3-congestion-map: $(P3_CONGESTION_MAP)

# Early sign-off of the placed layout
P3_EARLY_OUT ?= build/signoff/$(P3_NAME).early

.PHONY: p3-early
p3-early: p3-place-global
	signoff run signoff/$(P3_NAME).toml --early $(P3_BUILD)/4_1_gplace.def --out $(P3_EARLY_OUT)

include part_3lane/checks.mk
