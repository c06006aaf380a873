# ----------------------------------------------------------------------------
# flow.mk - layout stages from netlist to GDS
# ----------------------------------------------------------------------------

FLOW_DIR      := flow/$(DESIGN)
# A speed grade other than release 1.0's names its settings file here
FLOW_SETTINGS ?=
export FLOW_SETTINGS
# A grade whose placement and repair price the power of a test names its
# VCD here; every stage then depends on its content
FLOW_POWER_VCD ?=
export FLOW_POWER_VCD
FLOW_LIB      := flow/lib/common.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings.tcl $(FLOW_SETTINGS) $(FLOW_POWER_VCD)
FLOW_SDCS     := $(FLOW_SDC) constraints/common.sdc
MODE_SDCS     := $(call mode_sdc,func) $(call mode_sdc,mbist) constraints/common.sdc
SHIFT_SDC     := $(call mode_sdc,shift)

# Runs are pinned so that they repeat, and kept off the synthesis cores
FLOW_CPUS     ?= 7-14
FLOW_THREADS  ?= $(PNR_THREADS)
export FLOW_THREADS

FLOW_NETLIST  := $(BUILD)/4_1_gplace.v
FLOW_DEF      := $(BUILD)/4_1_gplace.def
PICTURE       := runs/chives_dbf_layout.png

# ============================================================================
# Stage runner
# ============================================================================

# $(call run_stage,SCRIPT,STAGE)
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "layout: $2"
	@taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/$1.tcl > $(BUILD)/logs/$2.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/$2.log; exit 1; }
endef

# $(call routed_report,STAGE,MODE)
define routed_report
	@REPORT_STAGE=$1 REPORT_MODE=$2 REPORT_SDC=$(call mode_sdc,$2) REPORT_PROPAGATED=1 REPORT_EXTRACT=1 \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_timing.tcl > $(BUILD)/logs/$1_$2.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/$1_$2.log; exit 1; }
	@grep -h "$1_$2_" $(BUILD)/reports/metrics.tsv
endef

# $(call stage_hash,STAGE,FILES)
stage_hash = $(call content_hash,$(BUILD)/stamps/$1.hash,$(FLOW_LIB) $2,$(PNR_VERSION) $(FLOW_THREADS))

# ============================================================================
# Floorplan and power grid
# ============================================================================

# A grade in another release's slot names its pin table here, and a part
# with an outline of its own names its floorplan script and check, and the
# list of the check's bad floorplans
FLOORPLAN_INPUTS ?=
FLOORPLAN_SCRIPT ?= $(FLOW_DIR)/floorplan.tcl
FLOORPLAN_CHECK  ?= scripts/check_floorplan.tcl
FLOORPLAN_CASES  ?=

$(BUILD)/stamps/2_floorplan.hash: FORCE $(SYNTH_NETLIST)
	$(call stage_hash,2_floorplan,$(FLOORPLAN_SCRIPT) $(FLOW_DIR)/scan.tcl $(SYNTH_NETLIST) $(FLOW_SDCS) $(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan.hash
	@mkdir -p $(BUILD)/logs
	@echo "layout: 2_floorplan"
	@taskset -c $(FLOW_CPUS) $(PNR) $(FLOORPLAN_SCRIPT) > $(BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/2_floorplan.log; exit 1; }

$(BUILD)/stamps/3_pdn.hash: FORCE $(BUILD)/2_floorplan.odb
	$(call stage_hash,3_pdn,$(FLOW_DIR)/pdn.tcl $(BUILD)/2_floorplan.odb $(FLOW_SDCS))

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/3_pdn.hash
	$(call run_stage,pdn,3_pdn)

# Bump list and feed points for the power analysis, and the table of the
# grid as built, both kept in the repository
BUMPS_FILE    ?= signoff/chives_dbf.bumps.toml
GRID_TABLE    ?= doc/power_grid.rst

GRID_NOTES    ?=

$(BUMPS_FILE) $(GRID_TABLE) &: $(BUILD)/3_pdn.odb $(FLOW_DIR)/bumps.tcl $(GRID_NOTES)
	@BUMPS_OUT=$(BUMPS_FILE) GRID_TABLE_OUT=$(GRID_TABLE) GRID_NOTES=$(GRID_NOTES) \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/bumps.tcl > $(BUILD)/logs/bumps.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/bumps.log; exit 1; }

# ============================================================================
# Placement
# ============================================================================

# Global placement with stitched chains is where the quick flow stops. Its
# checks fail the stage on an unmatched constraint, an unconstrained
# endpoint, a misplaced macro or an unconnected supply pin.
$(BUILD)/stamps/4_1_gplace.hash: FORCE $(BUILD)/3_pdn.odb
	$(call stage_hash,4_1_gplace,$(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan.tcl $(BUILD)/3_pdn.odb $(FLOW_SDCS))

$(BUILD)/4_1_gplace.odb: $(BUILD)/stamps/4_1_gplace.hash
	$(call run_stage,global_place,4_1_gplace)

$(FLOW_NETLIST) $(FLOW_DEF): $(BUILD)/4_1_gplace.odb

$(BUILD)/stamps/4_2_place.hash: FORCE $(BUILD)/4_1_gplace.odb
	$(call stage_hash,4_2_place,$(FLOW_DIR)/place.tcl $(BUILD)/4_1_gplace.odb $(FLOW_SDCS) $(MODE_SDCS))

$(BUILD)/4_2_place.odb: $(BUILD)/stamps/4_2_place.hash
	$(call run_stage,place,4_2_place)

# Placed timing of each mode at the slow corner, hold at the fast one
$(BUILD)/reports/4_2_place_%.rpt: $(BUILD)/4_2_place.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS)
	@REPORT_STAGE=4_2_place REPORT_MODE=$* REPORT_SDC=$(call mode_sdc,$*) \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_timing.tcl > $(BUILD)/logs/4_2_place_$*.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/4_2_place_$*.log; exit 1; }
	@grep -h "4_2_place_$*_" $(BUILD)/reports/metrics.tsv

# ============================================================================
# Clock tree
# ============================================================================

$(BUILD)/stamps/5_1_cts.hash: FORCE $(BUILD)/4_2_place.odb
	$(call stage_hash,5_1_cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan.tcl $(BUILD)/4_2_place.odb $(FLOW_SDCS))

$(BUILD)/5_1_cts.odb: $(BUILD)/stamps/5_1_cts.hash
	$(call run_stage,cts,5_1_cts)

$(BUILD)/stamps/5_2_cts.hash: FORCE $(BUILD)/5_1_cts.odb
	$(call stage_hash,5_2_cts,$(FLOW_DIR)/cts_repair.tcl $(BUILD)/5_1_cts.odb $(FLOW_SDCS))

$(BUILD)/5_2_cts.odb: $(BUILD)/stamps/5_2_cts.hash
	$(call run_stage,cts_repair,5_2_cts)

# ============================================================================
# Routing
# ============================================================================

$(BUILD)/stamps/6_1_groute.hash: FORCE $(BUILD)/5_2_cts.odb
	$(call stage_hash,6_1_groute,$(FLOW_DIR)/groute.tcl $(BUILD)/5_2_cts.odb $(FLOW_SDCS))

$(BUILD)/6_1_groute.odb: $(BUILD)/stamps/6_1_groute.hash
	$(call run_stage,groute,6_1_groute)

$(BUILD)/stamps/6_2_droute.hash: FORCE $(BUILD)/6_1_groute.odb
	$(call stage_hash,6_2_droute,$(FLOW_DIR)/droute.tcl $(BUILD)/6_1_groute.odb $(FLOW_SDCS))

$(BUILD)/6_2_droute.odb: $(BUILD)/stamps/6_2_droute.hash
	$(call run_stage,droute,6_2_droute)

# Hold repair on the extracted routed wires, applied as a change on the
# routed database
$(BUILD)/stamps/6_3_hold.hash: FORCE $(BUILD)/6_2_droute.odb
	$(call stage_hash,6_3_hold,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_repair.tcl $(BUILD)/6_2_droute.odb $(FLOW_SDCS))

$(BUILD)/6_3_hold.odb: private export ECO_SOURCE := 6_2_droute
$(BUILD)/6_3_hold.odb: private export ECO_STAGE  := 6_3_hold
$(BUILD)/6_3_hold.odb: private export ECO_SCRIPT := $(FLOW_DIR)/hold_repair.tcl
$(BUILD)/6_3_hold.odb: $(BUILD)/stamps/6_3_hold.hash
	$(call run_stage,eco,6_3_hold)

# ============================================================================
# Fill and GDS
# ============================================================================

# A grade that carries spare groups adds them to the hold-repaired routed
# database by release 1.2's stage, where FLOW_SPARE_UNITS names their unit
# list, repairs hold again and fills that database
FLOW_SPARE_UNITS ?=
ifneq ($(FLOW_SPARE_UNITS),)
FILL_SOURCE := 6_5_hold

$(BUILD)/stamps/6_4_spares.hash: FORCE $(BUILD)/6_3_hold.odb
	$(call stage_hash,6_4_spares,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan.tcl $(FLOW_SPARE_UNITS) $(BUILD)/6_3_hold.odb $(FLOW_SDCS))

$(BUILD)/6_4_spares.odb: private export ECO_SOURCE  := 6_3_hold
$(BUILD)/6_4_spares.odb: private export ECO_STAGE   := 6_4_spares
$(BUILD)/6_4_spares.odb: private export ECO_SCRIPT  := $(FLOW_DIR)/spares.tcl
$(BUILD)/6_4_spares.odb: private export SPARE_UNITS := $(FLOW_SPARE_UNITS)
$(BUILD)/6_4_spares.odb: $(BUILD)/stamps/6_4_spares.hash
	$(call run_stage,eco,6_4_spares)

$(BUILD)/stamps/6_5_hold.hash: FORCE $(BUILD)/6_4_spares.odb
	$(call stage_hash,6_5_hold,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_repair.tcl $(BUILD)/6_4_spares.odb $(FLOW_SDCS))

$(BUILD)/6_5_hold.odb: private export ECO_SOURCE := 6_4_spares
$(BUILD)/6_5_hold.odb: private export ECO_STAGE  := 6_5_hold
$(BUILD)/6_5_hold.odb: private export ECO_SCRIPT := $(FLOW_DIR)/hold_repair.tcl
$(BUILD)/6_5_hold.odb: $(BUILD)/stamps/6_5_hold.hash
	$(call run_stage,eco,6_5_hold)

$(BUILD)/reports/6_5_hold_%.rpt: $(BUILD)/6_5_hold.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS) $(SHIFT_SDC)
	$(call routed_report,6_5_hold,$*)
else
FILL_SOURCE := 6_3_hold
endif

# A grade that names a power recovery script here runs it as a change on
# the database that fill would take, and fills the result
FLOW_POWER_RECOVERY ?=
ifneq ($(FLOW_POWER_RECOVERY),)
POWER_SOURCE := $(FILL_SOURCE)
FILL_SOURCE  := 6_6_power

$(BUILD)/stamps/6_6_power.hash: FORCE $(BUILD)/$(POWER_SOURCE).odb
	$(call stage_hash,6_6_power,$(FLOW_DIR)/eco.tcl $(FLOW_POWER_RECOVERY) $(FLOW_DIR)/hold_repair.tcl $(BUILD)/$(POWER_SOURCE).odb $(FLOW_SDCS))

$(BUILD)/6_6_power.odb: private export ECO_SOURCE := $(POWER_SOURCE)
$(BUILD)/6_6_power.odb: private export ECO_STAGE  := 6_6_power
$(BUILD)/6_6_power.odb: private export ECO_SCRIPT := $(FLOW_POWER_RECOVERY)
$(BUILD)/6_6_power.odb: $(BUILD)/stamps/6_6_power.hash
	$(call run_stage,eco,6_6_power)

$(BUILD)/reports/6_6_power_%.rpt: $(BUILD)/6_6_power.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS) $(SHIFT_SDC)
	$(call routed_report,6_6_power,$*)
endif

$(BUILD)/stamps/7_1_fill.hash: FORCE $(BUILD)/$(FILL_SOURCE).odb
	$(call stage_hash,7_1_fill,$(FLOW_DIR)/fill.tcl $(BUILD)/$(FILL_SOURCE).odb $(FLOW_SDCS))

$(BUILD)/7_1_fill.odb: private export FILL_SOURCE := $(FILL_SOURCE)
$(BUILD)/7_1_fill.odb: $(BUILD)/stamps/7_1_fill.hash
	$(call run_stage,fill,7_1_fill)

GDS_LEFS      := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(MACRO_LEFS)
PYTHON_GDS    ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/7_2_gds.gds: $(BUILD)/7_1_fill.odb flow/lib/gds_merge.py
	@echo "layout: 7_2_gds"
	@PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(FLOW_CPUS) $(PYTHON_GDS) flow/lib/gds_merge.py \
	  $(BUILD)/7_1_fill.def $@ $(GDS_LEFS) > $(BUILD)/logs/7_2_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/7_2_gds.log; exit 1; }
	@tail -n 2 $(BUILD)/logs/7_2_gds.log

# Routed timing with extracted wires and the built trees, before and after
# the hold repair
$(BUILD)/reports/6_2_droute_%.rpt: $(BUILD)/6_2_droute.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS) $(SHIFT_SDC)
	$(call routed_report,6_2_droute,$*)

$(BUILD)/reports/6_3_hold_%.rpt: $(BUILD)/6_3_hold.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS) $(SHIFT_SDC)
	$(call routed_report,6_3_hold,$*)

# Worst path of each class in the functional mode: placed stages with ideal
# clocks and estimated wires, stages after the tree with propagated clocks,
# and routed stages with extracted wires
class_flags = $(if $(filter 2_% 3_% 4_%,$1),,REPORT_PROPAGATED=1) $(if $(filter 6_2% 6_3% 6_4% 6_5% 7_%,$1),REPORT_EXTRACT=1)

$(BUILD)/reports/%_classes.tsv: $(BUILD)/%.odb $(FLOW_DIR)/report_classes.tcl $(MODE_SDCS)
	@mkdir -p $(BUILD)/logs
	@REPORT_STAGE=$* REPORT_SDC=$(call mode_sdc,func) $(call class_flags,$*) \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_classes.tcl > $(BUILD)/logs/$*_classes.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/$*_classes.log; exit 1; }
	@column -t -s '	' $@

# ============================================================================
# Engineering change
# ============================================================================

# make eco ECO_SCRIPT=eco/NAME.tcl applies one change script to the
# hold-repaired routed database and writes 8_eco
.PHONY: eco
eco: $(BUILD)/6_3_hold.odb $(FLOW_DIR)/eco.tcl
	@test -n "$(ECO_SCRIPT)" || { echo "eco: name the change script in ECO_SCRIPT"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@echo "layout: 8_eco"
	@ECO_SCRIPT=$(ECO_SCRIPT) taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/eco.tcl > $(BUILD)/logs/8_eco.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/8_eco.log; exit 1; }

# ============================================================================
# Own checks and picture
# ============================================================================

# $(call floorplan_check,DATABASE,LEGAL,NAME) runs the floorplan check on
# DATABASE; LEGAL = 1 also holds every cell to the keep-outs
define floorplan_check
	@mkdir -p $(dir $@)
	@CHECK_ODB=$1 CHECK_LEGAL=$2 taskset -c $(FLOW_CPUS) $(PNR) $(FLOORPLAN_CHECK) \
	  > $(BUILD)/logs/$3.log 2>&1 \
	  || { grep -E '^(pass|FAIL|check_floorplan|Error)' $(BUILD)/logs/$3.log; exit 1; }
	@grep -E '^(pass|FAIL|check_floorplan)' $(BUILD)/logs/$3.log > $@
	@cat $@
endef

$(BUILD)/reports/check_floorplan.txt: $(BUILD)/4_1_gplace.odb $(FLOORPLAN_CHECK) $(FLOORPLAN_INPUTS) $(FLOW_LIB)
	$(call floorplan_check,$(BUILD)/4_1_gplace.odb,0,check_floorplan)

# The same check on the filled layout, with every cell held to the keep-outs
$(BUILD)/reports/check_layout.txt: $(BUILD)/7_1_fill.odb $(FLOORPLAN_CHECK) $(FLOORPLAN_INPUTS) $(FLOW_LIB)
	$(call floorplan_check,$(BUILD)/7_1_fill.odb,1,check_layout)

# The bad floorplans of tests/cases/check_floorplan must each fail the check
.PHONY: test-check-floorplan
test-check-floorplan: $(BUILD)/4_1_gplace.odb
	@bash tests/cases/check_floorplan/run.sh "taskset -c $(FLOW_CPUS) $(PNR)" $(BUILD) $(FLOORPLAN_CHECK) $(FLOORPLAN_CASES)

$(PICTURE): $(BUILD)/4_2_place.odb $(FLOW_DIR)/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/4_2_place.def PICTURE_PNG=$@ \
	  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/logs/picture.log; exit 1; }
	@# A palette of at most 256 colours keeps the committed picture small
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

# ============================================================================
# Targets
# ============================================================================

.PHONY: floorplan pdn bumps place-global place place-timing cts groute route route-timing fill gds flow-ci check-floorplan check-layout picture
floorplan:       $(BUILD)/2_floorplan.odb
pdn:             $(BUILD)/3_pdn.odb
bumps:           $(BUMPS_FILE) $(GRID_TABLE)
place-global:    $(BUILD)/4_1_gplace.odb
place:           $(BUILD)/4_2_place.odb
place-timing:    $(BUILD)/reports/4_2_place_func.rpt $(BUILD)/reports/4_2_place_mbist.rpt
cts:             $(BUILD)/5_2_cts.odb
groute:          $(BUILD)/6_1_groute.odb
route:           $(BUILD)/6_2_droute.odb
route-timing:    $(foreach stage,6_2_droute 6_3_hold,$(foreach mode,func mbist shift,$(BUILD)/reports/$(stage)_$(mode).rpt))
fill:            $(BUILD)/7_1_fill.odb
gds:             $(BUILD)/7_2_gds.gds
check-floorplan: $(BUILD)/reports/check_floorplan.txt
check-layout:    $(BUILD)/reports/check_layout.txt
flow-ci:         place-global check-floorplan
picture:         $(PICTURE)
