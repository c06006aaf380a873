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
G2_TB_PATCH := grade_1125/tb.patch
G2_PATCHES  := $(filter-out $(G2_TB_PATCH),$(sort $(wildcard grade_1125/*.patch)))
G2_RTL      := $(patsubst rtl/%,$(G2_SRC)/rtl/%,$(BASE_RTL))
G2_SETTINGS := grade_1125/settings.tcl
G2_PINS     := grade_1125/slot_pins.txt

# ============================================================================
# Sources
# ============================================================================

# Release 1.3's patched RTL with the grade's own RTL patches on top, and
# release 1.3's patched bench with the grade's bench patch, each without
# fuzz. Release 1.3's copies are read, never written. The model and vectors
# are release 1.3's, unchanged.
G2_OV_BENCH := $(wildcard tb/*.sv tb/models/*.sv)
G2_OV_BENCH := $(patsubst tb/%,$(OV_SRC)/tb/%,$(G2_OV_BENCH))
G2_BENCH    := $(G2_SRC)/tb/chives_dbf_tb.sv

$(G2_BUILD)/stamps/src.hash: FORCE $(OV_SRC)/applied
	$(call content_hash,$@,$(OV_RTL) $(G2_OV_BENCH) $(G2_PATCHES) $(G2_TB_PATCH),)

$(G2_SRC)/applied: $(G2_BUILD)/stamps/src.hash
	@rm -rf $(G2_SRC) && mkdir -p $(G2_SRC)
	@cp -r $(OV_SRC)/rtl $(OV_SRC)/tb $(G2_SRC)/
	@for patch in $(G2_PATCHES) $(G2_TB_PATCH); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(G2_SRC) < $$patch \
	    || { echo "grade: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "grade: sources and bench of release 2.0 in $(G2_SRC)"

$(G2_RTL) $(G2_BENCH): $(G2_SRC)/applied

.PHONY: g2-src
g2-src: $(G2_SRC)/applied overflow-src

# ============================================================================
# Layout
# ============================================================================

# $(call g2_make,TARGETS) runs release 1.0's stages in the grade's build
g2_make = $(MAKE) --no-print-directory BUILD=$(G2_BUILD) SDC_SUFFIX=_1125 \
  RTL='$(G2_RTL)' FLOW_SETTINGS=$(G2_SETTINGS) FLOORPLAN_INPUTS=$(G2_PINS) \
  FLOW_SPARE_UNITS=eco/spares/units.txt PICTURE=runs/chives_dbf_1125_place.png $1

G2_STEPS := synth floorplan pdn place-global place place-timing cts groute route route-timing fill gds check-floorplan test-check-floorplan equivalence

.PHONY: $(addprefix g2-,$(G2_STEPS))
$(addprefix g2-,$(G2_STEPS)): g2-%: g2-src
	+$(call g2_make,$*)

# make g2-classes-STAGE: the worst path of each class on that stage
.PHONY: g2-classes-%
g2-classes-%: g2-src
	+$(call g2_make,$(G2_BUILD)/reports/$*_classes.tsv)

# Hand-off views and the chip-level session of release 2.0, from its own
# layout at its own period
.PHONY: g2-views g2-chip
g2-views: g2-src
	+$(call g2_make,views test-views)

g2-chip: g2-src
	+$(call g2_make,chip-session)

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

# A table with one pin moved must fail the comparison, and a table that
# lacks a port or is in other units must stop the floorplan
G2_PIN_TEST := $(G2_BUILD)/test_pins

test-g2-pins: private PNR_THREADS = 1
test-g2-pins: $(OV_BUILD)/7_1_fill.def
	@mkdir -p $(G2_PIN_TEST)
	@awk '$$1 == "smp_valid" { $$3 += 48; $$5 += 48 } { print }' $(G2_PINS) > $(G2_PIN_TEST)/moved.txt
	@bash scripts/expect_fail.sh pin_moved 'is not the pin table' $(G2_PIN_TEST)/moved.log \
	  python3 scripts/slot_pins.py $< $(G2_PIN_TEST)/moved.txt --check
	@grep -v '^bm_ready ' $(G2_PINS) > $(G2_PIN_TEST)/missing.txt
	@{ cat $(G2_SETTINGS); echo 'set pin_table $(G2_PIN_TEST)/missing.txt'; } > $(G2_PIN_TEST)/settings.tcl
	@bash scripts/expect_fail.sh pin_missing 'port bm_ready has 0 pins' $(G2_PIN_TEST)/missing.log \
	  env FLOW_BUILD=$(G2_PIN_TEST) FLOW_SETTINGS=$(G2_PIN_TEST)/settings.tcl SYNTH_NETLIST=$(G2_BUILD)/synth.v \
	  FLOW_SDC=constraints/flow_1125.sdc taskset -c $(INVENTORY_CPUS) $(PNR) $(FLOW_DIR)/floorplan.tcl
	@sed 's/^units 1000$$/units 2000/' $(G2_PINS) > $(G2_PIN_TEST)/units.txt
	@{ cat $(G2_SETTINGS); echo 'set pin_table $(G2_PIN_TEST)/units.txt'; } > $(G2_PIN_TEST)/settings_units.tcl
	@bash scripts/expect_fail.sh pin_units 'is in 2000 units a micron' $(G2_PIN_TEST)/units.log \
	  env FLOW_BUILD=$(G2_PIN_TEST) FLOW_SETTINGS=$(G2_PIN_TEST)/settings_units.tcl SYNTH_NETLIST=$(G2_BUILD)/synth.v \
	  FLOW_SDC=constraints/flow_1125.sdc taskset -c $(INVENTORY_CPUS) $(PNR) $(FLOW_DIR)/floorplan.tcl

# ============================================================================
# Equivalence of the final netlist
# ============================================================================

# The final netlist against release 2.0's RTL, with scan_en at 0;
# make g2-equivalence proves the netlist of global placement
G2_FINAL_EQUIV := $(G2_BUILD)/equivalence_final

$(G2_FINAL_EQUIV)/equiv.hash: FORCE
	$(call content_hash,$@,$(G2_RTL) $(G2_BUILD)/7_1_fill.v $(G2_BUILD)/synth.hash $(EQUIV_JOB) tools/drop_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(G2_FINAL_EQUIV)/pass: private RTL := $(G2_RTL)
$(G2_FINAL_EQUIV)/pass: $(G2_FINAL_EQUIV)/equiv.hash
	rm -f $@
	$(call run_equivalence,$(G2_BUILD)/7_1_fill.v,$(G2_BUILD)/synth_stages,$(G2_FINAL_EQUIV))
	touch $@

.PHONY: g2-final-equivalence
g2-final-equivalence: g2-src $(G2_FINAL_EQUIV)/pass

# ============================================================================
# Own checks
# ============================================================================

# The band of the targets check, one half point either side of the first
# routed layout's 52.8% (7_1_fill at 58f84c7). Release 1.0's 51.5 to 52.5%
# stands for the 52% that sized the slot at RTL freeze; release 1.3's logic
# with its spares already read 52.4%, and the faster grade adds repair.
G2_UTILIZATION_BAND := 52.3 53.3

# The chains are release 2.0's own, the step count release 1.3's, and the
# benches are release 2.0's copies
G2_CHECK_VARS := CHECK_RTL='$(G2_RTL)' CHECK_BENCH=$(G2_BENCH) STEP_TOP=$(G2_SRC)/tb/step_reads_tb.sv \
                 SCAN_BENCH=$(G2_SRC)/tb/scan_shift_tb.sv RESET_BENCH=$(G2_SRC)/tb/reset_known_tb.sv \
                 STEP_RUNS='workload sets stall errors overflow' \
                 CHECK_UTILIZATION_BAND='$(G2_UTILIZATION_BAND)' CHECK_PERIOD_ARGS=+period_ns=0.888

.PHONY: g2-checks
g2-checks: g2-src
	+$(call g2_make,-k own-checks test-own-checks clock-pin-slew test-clock-pin-slew $(G2_CHECK_VARS))

# ============================================================================
# Bench correction
# ============================================================================

# Release 1.3's patched bench must come through release 2.0's build and
# checks byte-identical: make g2-bench-sums before them, check-g2-bench-sums
# after, and test-g2-bench-sums shows that one changed byte fails
G2_BENCH_SUMS := $(G2_BUILD)/release_1_3_bench.sha256

.PHONY: g2-bench-sums check-g2-bench-sums test-g2-bench-sums
g2-bench-sums: overflow-src
	@mkdir -p $(G2_BUILD)
	@sha256sum $(G2_OV_BENCH) > $(G2_BENCH_SUMS)
	@echo "grade: sums of release 1.3's bench in $(G2_BENCH_SUMS)"

check-g2-bench-sums:
	@sha256sum --quiet --check $(G2_BENCH_SUMS) \
	  && echo "grade: release 1.3's bench is byte-identical to its sums before release 2.0's build" \
	  || { echo "grade: release 1.3's bench differs from its sums in $(G2_BENCH_SUMS)"; exit 1; }

test-g2-bench-sums:
	@rm -rf $(G2_BUILD)/test_bench_sums && mkdir -p $(G2_BUILD)/test_bench_sums
	@sed 's#  $(OV_SRC)/tb/#  $(G2_BUILD)/test_bench_sums/#' $(G2_BENCH_SUMS) > $(G2_BUILD)/test_bench_sums/sums
	@cp -r $(OV_SRC)/tb/. $(G2_BUILD)/test_bench_sums/
	@sed -i '1s/^/ /' $(G2_BUILD)/test_bench_sums/chives_dbf_tb.sv
	@bash scripts/expect_fail.sh bench_changed 'differs from its sums' $(G2_BUILD)/test_bench_sums/check.log \
	  $(MAKE) --no-print-directory check-g2-bench-sums G2_BENCH_SUMS=$(G2_BUILD)/test_bench_sums/sums

# The period sweep, probe and bad cases of the bench correction, on eight
# cores (tests/cases/bench_align/run.sh); not part of CI
G2_ALIGN_CPUS ?= 7 8 9 10 11 12 13 14

.PHONY: test-g2-bench-align
test-g2-bench-align: g2-src
	@mkdir -p $(G2_BUILD)/bench_align_lists
	@printf '%s\n' $(abspath $(G2_RTL)) > $(G2_BUILD)/bench_align_lists/rtl.f
	@printf '%s\n' $(abspath $(SRAM_MODELS)) $(CELL_MODELS) > $(G2_BUILD)/bench_align_lists/models.f
	bash tests/cases/bench_align/run.sh $(G2_BUILD)/bench_align $(OV_SRC)/tb/chives_dbf_tb.sv $(G2_BENCH) \
	  $(G2_BUILD)/bench_align_lists/rtl.f $(G2_BUILD)/bench_align_lists/models.f '$(G2_ALIGN_CPUS)' \
	  $(SIM) -nospecify --threads 1 --top chives_dbf_tb

# ============================================================================
# Spare groups
# ============================================================================

# Release 1.2's inventory, reach check, bad layouts and dont_touch check,
# on release 2.0's final layout
G2_LAYOUT         := $(G2_BUILD)/7_1_fill.def
G2_INVENTORY      := $(G2_BUILD)/reports/spares_inventory.tsv
G2_INVENTORY_FILE := grade_1125/inventory.tsv

$(G2_BUILD)/stamps/inventory.hash: FORCE
	$(call content_hash,$@,$(G2_LAYOUT) $(GDS_LEFS) $(SP_UNITS) eco/spares/inventory.py,$(DONT_USE))

$(G2_INVENTORY): $(G2_BUILD)/stamps/inventory.hash
	@mkdir -p $(@D)
	@taskset -c $(INVENTORY_CPUS) python3 eco/spares/inventory.py check --def $(G2_LAYOUT) --units $(SP_UNITS) \
	  --dont-use '$(DONT_USE)' --output $@.new --lef $(GDS_LEFS) | tee $(G2_BUILD)/reports/spares_inventory.log
	@mv -f $@.new $@

.PHONY: g2-inventory g2-inventory-file check-g2-inventory-file test-g2-inventory check-g2-spares-db test-g2-spares-db
g2-inventory: $(G2_INVENTORY)

# The committed copy names its generator on its first line
g2-inventory-file: $(G2_INVENTORY)
	@{ echo "# Generated by eco/spares/inventory.py check from the final layout $(G2_LAYOUT)"; cat $<; } \
	  > $(G2_INVENTORY_FILE)
	@echo "inventory: $(G2_INVENTORY_FILE) written"

check-g2-inventory-file: $(G2_INVENTORY)
	@if tail -n +2 $(G2_INVENTORY_FILE) | cmp -s - $<; then \
	  echo "inventory: $(G2_INVENTORY_FILE) is the inventory of $(G2_LAYOUT)"; \
	else echo "inventory: $(G2_INVENTORY_FILE) differs from $<, run make g2-inventory-file"; exit 1; fi

test-g2-inventory:
	@rm -rf $(G2_BUILD)/test_inventory && mkdir -p $(G2_BUILD)/test_inventory
	@taskset -c $(INVENTORY_CPUS) bash tests/cases/spares/run.sh $(G2_LAYOUT) $(G2_BUILD)/test_inventory \
	  $(SP_UNITS) '$(DONT_USE)' $(GDS_LEFS)

check-g2-spares-db test-g2-spares-db: private PNR_THREADS = 1

check-g2-spares-db: scripts/check_spares_db.tcl
	@mkdir -p $(G2_BUILD)/checks
	@CHECK_DB=$(G2_BUILD)/7_1_fill.odb taskset -c $(INVENTORY_CPUS) $(PNR) scripts/check_spares_db.tcl \
	  > $(G2_BUILD)/checks/check_spares_db.log 2>&1 \
	  || { grep -E '^(FAIL|check_spares_db)' $(G2_BUILD)/checks/check_spares_db.log || tail -n 5 $(G2_BUILD)/checks/check_spares_db.log; exit 1; }
	@grep -E '^check_spares_db' $(G2_BUILD)/checks/check_spares_db.log

test-g2-spares-db: scripts/check_spares_db.tcl
	@bash tests/cases/spares_db/run.sh "taskset -c $(INVENTORY_CPUS) $(PNR)" $(G2_BUILD)/7_1_fill.odb \
	  $(G2_BUILD)/checks/test_spares_db

# ============================================================================
# Picture
# ============================================================================

# The final layout's cells by threshold flavour, with the spare groups
G2_PICTURE := runs/chives_dbf_1125.png

$(G2_PICTURE): $(G2_BUILD)/7_1_fill.def $(G2_BUILD)/reports/spare_cells.txt scripts/vt_picture.py scripts/eco_picture.py
	python3 scripts/vt_picture.py $(G2_BUILD)/7_1_fill.def $(G2_BUILD)/reports/spare_cells.txt $@ $(GDS_LEFS)
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

.PHONY: g2-picture
g2-picture: $(G2_PICTURE)

# ============================================================================
# Static drop
# ============================================================================

# Both rails at 1.25 times release 2.0's own workload power, from the
# instance powers of its last whole sign-off run; the bump currents go to
# section 4 of the power grid document
G2_DROP_VARS  = DROP_DIR=$(G2_BUILD)/drop_125 DROP_SIGNOFF=$(G2_SIGNOFF_OUT) \
                DROP_LIMITS=signoff/$(G2_NAME).limits.toml \
                DROP_MAPS='runs/drop_vdd_125_1125.png runs/drop_vss_125_1125.png' \
                DROP_LAYOUT_NAME='final layout of release 2.0'

.PHONY: g2-drop
g2-drop: g2-src
	+$(call g2_make,drop-125 $(G2_DROP_VARS))

# ============================================================================
# DRC draws
# ============================================================================

# The sign-off's default draw and fifteen seeds, chosen from screened draws
# so that together they check every window that holds a cell
G2_DRC_SEEDS := 54 22 11 12 13 29 16 56 15 53 25 39 26 101 81
G2_DRC_CPUS  ?= 7-10

# make g2-drc-draws runs the seeded draws that are missing, four cores each
.PHONY: g2-drc-draws g2-drc-windows
g2-drc-draws:
	$(call drc_draws,$(G2_NAME),$(G2_DRC_SEEDS),$(G2_DRC_CPUS))

# Every window with cells checked by the default draw of the sign-off run
# and the seeded draws together
g2-drc-windows:
	$(call drc_windows,$(G2_NAME),$(G2_BUILD)/7_1_fill.def,$(G2_SIGNOFF_OUT),$(G2_DRC_SEEDS))
