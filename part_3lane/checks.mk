# ----------------------------------------------------------------------------
# checks.mk - own checks of the three-lane part
# ----------------------------------------------------------------------------
# Release 2.0's own checks, spare checks, final equivalence, views, chip
# session and drop on the part's build, and the part's targets check.

# The checks read the part's layout as its stages left it, and never start
# a stage: make leaves the fill stage's stamp and the bump file's inputs
# alone, so the chain of stages behind them is not looked at, while a
# newer layout still remakes what is made from it. make p3-gds builds the
# layout.
P3_LAYOUT_KEEP := $(addprefix -o ,$(P3_BUILD)/stamps/7_1_fill.hash $(P3_BUILD)/3_pdn.odb $(FLOW_DIR)/bumps.tcl)
p3_check_make   = $(call p3_make,$(P3_LAYOUT_KEEP) $1)

# ============================================================================
# Targets check
# ============================================================================

# The sign-off's cell ceiling admits a four-lane netlist, so the build's
# package, the synthesized macros and the cell count are held to the part:
# three lanes, 8 banks and 3 step memories, and within 20% of the lane
# study's 35,203 synthesized cells (at 29414c0, before the ECO logic)
P3_LANES         := 3
P3_MACRO_COUNTS  := fakeram_256x64=8 fakeram7_64x28=3
P3_STUDY_CELLS   := 35203
P3_CELL_BAND_PCT := 20
P3_PART_TARGETS  := --lanes $(P3_LANES) --macros '$(P3_MACRO_COUNTS)' --study-cells $(P3_STUDY_CELLS) \
                    --band-pct $(P3_CELL_BAND_PCT)

.PHONY: check-p3-part test-check-p3-part
check-p3-part: $(P3_SRC)/applied
	@python3 part_3lane/check_part.py --package $(P3_SRC)/rtl/chives_pkg.sv --netlist $(P3_BUILD)/synth.v \
	  --log $(P3_BUILD)/synth.log $(P3_PART_TARGETS)

# Release 1.3's four-lane package and netlist, a package with four lanes,
# netlists with a macro or a quarter of the cells gone, and inputs that
# cannot be read whole must each fail
test-check-p3-part: $(P3_SRC)/applied overflow-src
	@bash tests/cases/part_3lane/check_part.sh $(P3_SRC)/rtl/chives_pkg.sv $(P3_BUILD)/synth.v \
	  $(P3_BUILD)/synth.log $(OV_SRC)/rtl/chives_pkg.sv $(OV_BUILD)/synth.v $(P3_BUILD)/checks/test_check_part \
	  $(P3_PART_TARGETS)

# ============================================================================
# Own checks
# ============================================================================

# The reset run's TAP traffic shifts MBIST_STATUS at its four-lane width,
# so the part runs a patched copy, which reads the width from chives_pkg
P3_CHECK_SRC   := $(P3_BUILD)/checks_src
P3_RESET_BENCH := $(P3_CHECK_SRC)/tb/reset_known_tb.sv

$(P3_RESET_BENCH): $(P3_SRC)/applied part_3lane/checks.patch
	@rm -rf $(P3_CHECK_SRC) && mkdir -p $(P3_CHECK_SRC)/tb
	@cp $(P3_SRC)/tb/reset_known_tb.sv $(P3_CHECK_SRC)/tb/
	@patch --quiet --forward --batch --fuzz=0 -p1 -d $(P3_CHECK_SRC) < part_3lane/checks.patch \
	  || { echo "part: part_3lane/checks.patch does not apply"; rm -f $@; exit 1; }

# The specification's 52% utilization, to the whole percent, as release 1.0's
P3_UTILIZATION_BAND := 51.5 52.5

# The benches are the part's copies, the chains and step count its own at
# the 941 ps default, and the bump file the part's
P3_CHECK_VARS := CHECK_RTL='$(P3_RTL)' CHECK_BENCH=$(P3_BENCH) STEP_TOP=$(P3_SRC)/tb/step_reads_tb.sv \
                 SCAN_BENCH=$(P3_SRC)/tb/scan_shift_tb.sv \
                 RESET_BENCH='$(P3_SRC)/rtl/chives_pkg.sv $(P3_RESET_BENCH)' \
                 STEP_RUNS='workload sets stall errors overflow' BUMPS_TOML=$(P3_BUMPS) \
                 CHECK_UTILIZATION_BAND='$(P3_UTILIZATION_BAND)'

.PHONY: p3-checks
p3-checks: p3-src $(P3_RESET_BENCH)
	@status=0; \
	$(MAKE) --no-print-directory -k check-p3-part test-check-p3-part || status=1; \
	$(call p3_check_make,-k own-checks test-own-checks clock-pin-slew test-clock-pin-slew $(P3_CHECK_VARS)) \
	  || status=1; \
	exit $$status

# ============================================================================
# Spare groups
# ============================================================================

# Release 1.2's inventory, reach check, bad layouts and dont_touch check,
# on the part's final layout
P3_LAYOUT         := $(P3_BUILD)/7_1_fill.def
P3_INVENTORY      := $(P3_BUILD)/reports/spares_inventory.tsv
P3_INVENTORY_FILE := part_3lane/inventory.tsv

$(P3_BUILD)/stamps/inventory.hash: FORCE
	$(call content_hash,$@,$(P3_LAYOUT) $(GDS_LEFS) $(SP_UNITS) eco/spares/inventory.py,$(DONT_USE))

$(P3_INVENTORY): $(P3_BUILD)/stamps/inventory.hash
	@mkdir -p $(@D)
	@taskset -c $(INVENTORY_CPUS) python3 eco/spares/inventory.py check --def $(P3_LAYOUT) --units $(SP_UNITS) \
	  --dont-use '$(DONT_USE)' --output $@.new --lef $(GDS_LEFS) | tee $(P3_BUILD)/reports/spares_inventory.log
	@mv -f $@.new $@

.PHONY: p3-inventory p3-inventory-file check-p3-inventory-file test-p3-inventory check-p3-spares-db test-p3-spares-db
p3-inventory: $(P3_INVENTORY)

# The committed copy names its generator on its first line
p3-inventory-file: $(P3_INVENTORY)
	@{ echo "# Generated by eco/spares/inventory.py check from the final layout $(P3_LAYOUT)"; cat $<; } \
	  > $(P3_INVENTORY_FILE)
	@echo "inventory: $(P3_INVENTORY_FILE) written"

check-p3-inventory-file: $(P3_INVENTORY)
	@if tail -n +2 $(P3_INVENTORY_FILE) | cmp -s - $<; then \
	  echo "inventory: $(P3_INVENTORY_FILE) is the inventory of $(P3_LAYOUT)"; \
	else echo "inventory: $(P3_INVENTORY_FILE) differs from $<, run make p3-inventory-file"; exit 1; fi

test-p3-inventory:
	@rm -rf $(P3_BUILD)/test_inventory && mkdir -p $(P3_BUILD)/test_inventory
	@taskset -c $(INVENTORY_CPUS) bash tests/cases/spares/run.sh $(P3_LAYOUT) $(P3_BUILD)/test_inventory \
	  $(SP_UNITS) '$(DONT_USE)' $(GDS_LEFS)

check-p3-spares-db test-p3-spares-db: private PNR_THREADS = 1

check-p3-spares-db: scripts/check_spares_db.tcl
	@mkdir -p $(P3_BUILD)/checks
	@CHECK_DB=$(P3_BUILD)/7_1_fill.odb taskset -c $(INVENTORY_CPUS) $(PNR) scripts/check_spares_db.tcl \
	  > $(P3_BUILD)/checks/check_spares_db.log 2>&1 \
	  || { grep -E '^(FAIL|check_spares_db)' $(P3_BUILD)/checks/check_spares_db.log || tail -n 5 $(P3_BUILD)/checks/check_spares_db.log; exit 1; }
	@grep -E '^check_spares_db' $(P3_BUILD)/checks/check_spares_db.log

test-p3-spares-db: scripts/check_spares_db.tcl
	@bash tests/cases/spares_db/run.sh "taskset -c $(INVENTORY_CPUS) $(PNR)" $(P3_BUILD)/7_1_fill.odb \
	  $(P3_BUILD)/checks/test_spares_db

# ============================================================================
# Equivalence of the final netlist
# ============================================================================

# The final netlist against the part's patched RTL, with scan_en at 0; the
# IDCODE patch changes a TAP capture value, which this proof covers
P3_FINAL_EQUIV := $(P3_BUILD)/equivalence_final

$(P3_FINAL_EQUIV)/equiv.hash: FORCE
	$(call content_hash,$@,$(P3_RTL) $(P3_BUILD)/7_1_fill.v $(P3_BUILD)/synth.hash $(EQUIV_JOB) tools/drop_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(P3_FINAL_EQUIV)/pass: private RTL := $(P3_RTL)
$(P3_FINAL_EQUIV)/pass: $(P3_FINAL_EQUIV)/equiv.hash
	rm -f $@
	$(call run_equivalence,$(P3_BUILD)/7_1_fill.v,$(P3_BUILD)/synth_stages,$(P3_FINAL_EQUIV))
	touch $@

.PHONY: p3-final-equivalence
p3-final-equivalence: p3-src $(P3_FINAL_EQUIV)/pass

# ============================================================================
# Views and chip session
# ============================================================================

# Hand-off views in the part's own folder, from its layout at 941 ps, and
# the chip-level session that reads them. The GDS is a stage of its own,
# so one older than the filled layout stops both.
P3_GDS_FRESH = [ $(P3_BUILD)/7_2_gds.gds -nt $(P3_BUILD)/7_1_fill.def ] \
  || { echo "$@: $(P3_BUILD)/7_2_gds.gds is missing or older than the filled layout, run make p3-gds"; exit 1; }

.PHONY: p3-views p3-chip
p3-views: p3-src
	@$(P3_GDS_FRESH)
	+$(call p3_check_make,views test-views)

p3-chip: p3-src
	@$(P3_GDS_FRESH)
	+$(call p3_check_make,chip-session)

# ============================================================================
# Static drop
# ============================================================================

# Both rails at 1.25 times the part's own workload power, from the instance
# powers of its last whole sign-off run; the bump currents go to section 4
# of the part's grid document. The east bus stage stands farthest from a
# bump column, so its drop is read out beside the maps.
P3_SIGNOFF_OUT ?= build/signoff/$(P3_NAME)
P3_DROP_DIR    := $(P3_BUILD)/drop_125
P3_LIMITS      := signoff/$(P3_NAME).limits.toml
P3_DROP_VARS    = DROP_DIR=$(P3_DROP_DIR) DROP_SIGNOFF=$(P3_SIGNOFF_OUT) DROP_LIMITS=$(P3_LIMITS) \
                  DROP_MAPS='runs/drop_vdd_125_3lane.png runs/drop_vss_125_3lane.png' \
                  DROP_LAYOUT_NAME='final layout of release 3.0'
P3_DROP_EAST    = python3 part_3lane/drop_east.py --scale $(DROP_SCALE) --supply $(DROP_SUPPLY)

.PHONY: p3-drop test-p3-drop-east
p3-drop: p3-src
	+$(call p3_check_make,drop-125 $(P3_DROP_VARS))
	@taskset -c $(CHECK_CPUS) $(P3_DROP_EAST) --dir $(P3_DROP_DIR) --bumps $(P3_BUMPS) --limits $(P3_LIMITS) \
	  --out $(P3_DROP_DIR)/east.tsv

# Results without the stage, over a lower limit, cut short or at another
# supply must each fail the reading; P3_EAST_CASES names the analysis that
# the bad copies are made from, the part's own by default
P3_EAST_CASES ?= $(P3_DROP_DIR) $(P3_BUMPS) $(P3_LIMITS)

test-p3-drop-east:
	@taskset -c $(CHECK_CPUS) bash tests/cases/part_3lane/drop_east.sh $(P3_EAST_CASES) \
	  $(P3_BUILD)/checks/test_drop_east

# ============================================================================
# DRC draws
# ============================================================================

# The sign-off's default draw and the seeds below, chosen from 261 screened
# draws so that together they check every window that holds a cell but
# one, which came up in none of them
P3_DRC_SEEDS := 29 46 21 1 39 14 31 32 60 170 97 191 2 17 44 110 153
P3_DRC_CPUS  ?= 7-10

# make p3-drc-draws runs the seeded draws that are missing, four cores each
.PHONY: p3-drc-draws p3-drc-windows
p3-drc-draws:
	$(call drc_draws,$(P3_NAME),$(P3_DRC_SEEDS),$(P3_DRC_CPUS))

# Every window with cells checked by the default draw of the sign-off run
# and the seeded draws together
p3-drc-windows:
	$(call drc_windows,$(P3_NAME),$(P3_BUILD)/7_1_fill.def,$(P3_SIGNOFF_OUT),$(P3_DRC_SEEDS))

# ============================================================================
# After the sign-off run
# ============================================================================

# The part's own checks in release 2.0's order, for a make -k after the
# part's whole sign-off run
P3_OWN_CHECKS := p3-final-equivalence p3-checks p3-inventory check-p3-inventory-file test-p3-inventory \
                 check-p3-spares-db test-p3-spares-db p3-views p3-chip p3-drop test-p3-drop-east
