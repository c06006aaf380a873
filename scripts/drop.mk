# ----------------------------------------------------------------------------
# drop.mk - static drop of both rails at 1.25 times power
# ----------------------------------------------------------------------------
# Included by the top Makefile after the layout stages. The analysis reads
# the final layout and the instance powers of the last whole sign-off run,
# which make signoff leaves in its folder.

DROP_DIR      ?= $(dir $(BUILD))drop_125
DROP_DB       ?= $(BUILD)/7_1_fill.odb
DROP_SIGNOFF  ?= build/signoff/$(DESIGN)
DROP_POWER    := $(DROP_SIGNOFF)/power/instances.tsv
DROP_REPORT   := $(DROP_SIGNOFF)/report.json
DROP_LIMITS   := signoff/$(DESIGN).limits.toml
DROP_MAPS     := runs/drop_vdd_125.png runs/drop_vss_125.png
DROP_LAYOUT_NAME ?= final layout
DROP_FILES    := $(addprefix $(DROP_DIR)/,power.tsv VDD.vsrc VSS.vsrc VDD.voltage.csv VSS.voltage.csv \
                   VDD.current.csv VSS.current.csv layout.tsv analysis.tsv bumps.tsv summary.tsv)

# The specification judges the drop at 1.25 times the workload power. The
# sign-off computes that power at the typical corner, whose supply is 0.70 V.
DROP_SCALE    := 1.25
DROP_SUPPLY   := 0.70

# Four threads on cores of their own, kept from the stage stamps as for
# the views
DROP_CPUS     ?= 11-14
DROP_THREADS  := 4
$(DROP_DIR)/analysis.tsv: private PNR_THREADS := $(DROP_THREADS)

# ============================================================================
# Analysis
# ============================================================================

$(DROP_DIR)/power.tsv: $(DROP_POWER) $(DROP_REPORT) $(DROP_LIMITS) scripts/drop_report.py
	@mkdir -p $(@D)
	@python3 scripts/drop_report.py prepare --power $(DROP_POWER) --report $(DROP_REPORT) \
	  --limits $(DROP_LIMITS) --scale $(DROP_SCALE) --out $(@D)

$(DROP_DIR)/analysis.tsv: $(DROP_DIR)/power.tsv $(DROP_DB) $(BUMPS_FILE) scripts/drop_analysis.tcl $(FLOW_LIB)
	@rm -f $@
	@echo "drop: analysis of $(DROP_DB) in $(DROP_DIR)"
	@DROP_DB=$(DROP_DB) DROP_DIR=$(DROP_DIR) DROP_BUMPS=$(BUMPS_FILE) DROP_SUPPLY=$(DROP_SUPPLY) \
	  FLOW_BUILD=$(DROP_DIR) FLOW_THREADS=$(DROP_THREADS) \
	  taskset -c $(DROP_CPUS) $(PNR) scripts/drop_analysis.tcl > $(DROP_DIR)/analysis.log 2>&1 \
	  || { tail -n 20 $(DROP_DIR)/analysis.log; exit 1; }
	@test -s $@ || { echo "drop: the analysis wrote no $@"; exit 1; }
	@grep '^drop:' $(DROP_DIR)/analysis.log

# Maps, bump table and section 4 of the power grid document
$(DROP_DIR)/summary.tsv $(DROP_MAPS) &: $(DROP_DIR)/analysis.tsv $(DROP_REPORT) $(DROP_LIMITS) \
    $(BUMPS_FILE) scripts/drop_report.py
	@python3 scripts/drop_report.py report --dir $(DROP_DIR) --report $(DROP_REPORT) \
	  --bumps $(BUMPS_FILE) --scale $(DROP_SCALE) --supply $(DROP_SUPPLY) --limits $(DROP_LIMITS) \
	  --doc $(GRID_TABLE) --maps $(DROP_MAPS) --layout-name '$(DROP_LAYOUT_NAME)'

.PHONY: drop-125
drop-125: $(DROP_DIR)/summary.tsv
	@for file in $(DROP_FILES) $(DROP_MAPS); do \
	  test -s $$file || { echo "drop-125: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@grep -q '^.. Section 4 is written by make drop-125' $(GRID_TABLE) \
	  || { echo "drop-125: FAIL, $(GRID_TABLE) has no section 4"; exit 1; }
	@echo "drop-125: PASS, $(DROP_DIR)/summary.tsv"

# A copy of the sign-off report whose power check notes no window (power
# over the whole run) must fail the analysis's first step
.PHONY: test-drop-window
test-drop-window: $(DROP_POWER) $(DROP_REPORT)
	@mkdir -p $(DROP_DIR)/test_window
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  r["checks"]["power"]["notes"] = [n for n in r["checks"]["power"]["notes"] if "counted from" not in n]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(DROP_REPORT) $(DROP_DIR)/test_window/report.json
	@bash scripts/expect_fail.sh whole_run 'notes no window' $(DROP_DIR)/test_window/whole_run.log \
	  python3 scripts/drop_report.py prepare --power $(DROP_POWER) --report $(DROP_DIR)/test_window/report.json \
	  --limits $(DROP_LIMITS) --scale $(DROP_SCALE) --out $(DROP_DIR)/test_window
