# ----------------------------------------------------------------------------
# spares.mk - release 1.2 spare groups on release 1.1's layout
# ----------------------------------------------------------------------------
# The function and sources are release 1.1's, so the checks read its
# patched sources and resynthesized netlist under FS_BUILD.

SP_NAME  := $(DESIGN)_spares
SP_BUILD := build/$(SP_NAME)

# $(call sp_layout,SCRIPT,STAGE) runs a layout script in the spares' build
define sp_layout
	@mkdir -p $(SP_BUILD)/logs
	@echo "layout: $2 (release 1.2)"
	@FLOW_BUILD=$(SP_BUILD) taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/$1.tcl > $(SP_BUILD)/logs/$2.log 2>&1 \
	  || { tail -n 30 $(SP_BUILD)/logs/$2.log; exit 1; }
endef

# $(call sp_hash,STAGE,FILES) as stage_hash, in the spares' build
sp_hash = $(call content_hash,$(SP_BUILD)/stamps/$1.hash,$(FLOW_LIB) $2,$(PNR_VERSION) $(FLOW_THREADS))

# ============================================================================
# Layout change
# ============================================================================

# The start is release 1.1's hold-repaired routed database, before fill
$(SP_BUILD)/start.odb: $(FS_BUILD)/6_3_hold.odb
	@mkdir -p $(@D)
	cp $< $@

$(SP_BUILD)/stamps/6_2_spares.hash: FORCE $(SP_BUILD)/start.odb
	$(call sp_hash,6_2_spares,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan.tcl eco/spares/units.txt $(SP_BUILD)/start.odb $(FLOW_SDCS))

$(SP_BUILD)/6_2_spares.odb: private export ECO_SOURCE  := start
$(SP_BUILD)/6_2_spares.odb: private export ECO_STAGE   := 6_2_spares
$(SP_BUILD)/6_2_spares.odb: private export ECO_SCRIPT  := $(FLOW_DIR)/spares.tcl
$(SP_BUILD)/6_2_spares.odb: private export SPARE_UNITS := eco/spares/units.txt
$(SP_BUILD)/6_2_spares.odb: $(SP_BUILD)/stamps/6_2_spares.hash
	$(call sp_layout,eco,6_2_spares)

# The release's hold stage again, unchanged, over every endpoint
$(SP_BUILD)/stamps/6_3_hold.hash: FORCE $(SP_BUILD)/6_2_spares.odb
	$(call sp_hash,6_3_hold,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_repair.tcl $(SP_BUILD)/6_2_spares.odb $(FLOW_SDCS))

$(SP_BUILD)/6_3_hold.odb: private export ECO_SOURCE := 6_2_spares
$(SP_BUILD)/6_3_hold.odb: private export ECO_STAGE  := 6_3_hold
$(SP_BUILD)/6_3_hold.odb: private export ECO_SCRIPT := $(FLOW_DIR)/hold_repair.tcl
$(SP_BUILD)/6_3_hold.odb: $(SP_BUILD)/stamps/6_3_hold.hash
	$(call sp_layout,eco,6_3_hold)

# Fill and GDS as in the release flow. The filled database is the start
# of any later metal-only change, so make keeps it.
$(SP_BUILD)/stamps/7_1_fill.hash: FORCE $(SP_BUILD)/6_3_hold.odb
	$(call sp_hash,7_1_fill,$(FLOW_DIR)/fill.tcl $(SP_BUILD)/6_3_hold.odb $(FLOW_SDCS))

$(SP_BUILD)/7_1_fill.odb: $(SP_BUILD)/stamps/7_1_fill.hash
	$(call sp_layout,fill,7_1_fill)

.PRECIOUS: $(SP_BUILD)/7_1_fill.odb $(SP_BUILD)/7_1_fill.def

$(SP_BUILD)/7_2_gds.gds: $(SP_BUILD)/7_1_fill.odb flow/lib/gds_merge.py
	@echo "layout: 7_2_gds (release 1.2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(FLOW_CPUS) $(PYTHON_GDS) flow/lib/gds_merge.py \
	  $(SP_BUILD)/7_1_fill.def $@ $(GDS_LEFS) > $(SP_BUILD)/logs/7_2_gds.log 2>&1 \
	  || { tail -n 20 $(SP_BUILD)/logs/7_2_gds.log; exit 1; }
	@tail -n 2 $(SP_BUILD)/logs/7_2_gds.log

$(SP_BUILD)/7_1_fill.v $(SP_BUILD)/7_1_fill.pg.v $(SP_BUILD)/7_1_fill.def: $(SP_BUILD)/7_1_fill.odb

.PHONY: spares-route spares-hold spares-fill spares-gds
spares-route: $(SP_BUILD)/6_2_spares.odb
spares-hold:  $(SP_BUILD)/6_3_hold.odb
spares-fill:  $(SP_BUILD)/7_1_fill.odb
spares-gds:   $(SP_BUILD)/7_2_gds.gds

# Routed timing of the change before and after its hold stage
# $(call sp_routed_report,STAGE,MODE)
define sp_routed_report
	@mkdir -p $(SP_BUILD)/logs
	@FLOW_BUILD=$(SP_BUILD) REPORT_STAGE=$1 REPORT_MODE=$2 REPORT_PROPAGATED=1 REPORT_EXTRACT=1 \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_timing.tcl > $(SP_BUILD)/logs/$1_$2.log 2>&1 \
	  || { tail -n 30 $(SP_BUILD)/logs/$1_$2.log; exit 1; }
	@grep -h "$1_$2_" $(SP_BUILD)/reports/metrics.tsv
endef

$(SP_BUILD)/reports/6_2_spares_%.rpt: $(SP_BUILD)/6_2_spares.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS) constraints/shift.sdc
	$(call sp_routed_report,6_2_spares,$*)

$(SP_BUILD)/reports/6_3_hold_%.rpt: $(SP_BUILD)/6_3_hold.odb $(FLOW_DIR)/report_timing.tcl $(MODE_SDCS) constraints/shift.sdc
	$(call sp_routed_report,6_3_hold,$*)

.PHONY: spares-timing
spares-timing: $(foreach stage,6_2_spares 6_3_hold,$(foreach mode,func mbist shift,$(SP_BUILD)/reports/$(stage)_$(mode).rpt))

# ============================================================================
# Checks of the change
# ============================================================================

# The final netlist against release 1.1's patched RTL, with scan_en at 0
$(SP_BUILD)/equivalence/equiv.hash: FORCE $(SP_BUILD)/7_1_fill.v
	$(call content_hash,$@,$(FS_RTL) $(SP_BUILD)/7_1_fill.v $(FS_BUILD)/stamps/synth.hash $(EQUIV_JOB) tools/drop_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(SP_BUILD)/equivalence/pass: private RTL := $(FS_RTL)
$(SP_BUILD)/equivalence/pass: $(SP_BUILD)/equivalence/equiv.hash $(FS_SYNTH)
	rm -f $@
	$(call run_equivalence,$(SP_BUILD)/7_1_fill.v,$(FS_BUILD)/synth_stages,$(SP_BUILD)/equivalence)
	touch $@

.PHONY: spares-equivalence
spares-equivalence: $(SP_BUILD)/equivalence/pass

# The own checks on the final layout with release 1.1's sources. The
# chains are release 1.1's, since no spare joins one.
SP_CHECK_VARS := FINAL_NETLIST=$(SP_BUILD)/7_1_fill.v FINAL_DB=$(SP_BUILD)/7_1_fill.odb \
                 SCAN_REPORT=$(FS_BUILD)/reports/scan_chains.txt CHECKS_DIR=$(SP_BUILD)/checks \
                 CHECK_RTL='$(FS_RTL)' CHECK_BENCH=$(FS_SRC)/tb/chives_dbf_tb.sv

.PHONY: spares-checks spares-views spares-chip
spares-checks: $(SP_BUILD)/7_1_fill.v $(SP_BUILD)/7_1_fill.odb $(FS_SRC)/applied
	$(MAKE) --no-print-directory -k own-checks test-own-checks $(SP_CHECK_VARS)

# Hand-off views of release 1.2 from its own layout
spares-views: $(SP_BUILD)/7_2_gds.gds $(SP_BUILD)/7_1_fill.v
	$(MAKE) --no-print-directory views test-views VIEW_BUILD=$(SP_BUILD)

# The views of release 1.2 read into the chip-level session
spares-chip: $(SP_BUILD)/7_2_gds.gds $(SP_BUILD)/7_1_fill.v
	$(MAKE) --no-print-directory chip-session VIEW_BUILD=$(SP_BUILD)

# Picture of the spare groups on release 1.1's cells and the banks
SP_PICTURE := runs/chives_dbf_spares.png

$(SP_PICTURE): $(SP_BUILD)/7_1_fill.def $(SP_BUILD)/7_1_fill.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(SP_BUILD)/7_1_fill.def $(SP_BUILD)/reports/spare_cells.txt $@ $(GDS_LEFS)
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

.PHONY: spares-picture
spares-picture: $(SP_PICTURE)
