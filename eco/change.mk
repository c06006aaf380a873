# ----------------------------------------------------------------------------
# change.mk - stages that every change of a routed release repeats
# ----------------------------------------------------------------------------

# $(call change_layout,BUILD,RELEASE,SCRIPT,STAGE) runs a layout script in a
# change's build
define change_layout
	@mkdir -p $1/logs
	@echo "layout: $4 (release $2)"
	@FLOW_BUILD=$1 taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/$3.tcl > $1/logs/$4.log 2>&1 \
	  || { tail -n 30 $1/logs/$4.log; exit 1; }
endef

# $(call change_hash,BUILD,STAGE,FILES) as stage_hash, in a change's build
change_hash = $(call content_hash,$1/stamps/$2.hash,$(FLOW_LIB) $3,$(PNR_VERSION) $(FLOW_THREADS))

# $(call change_report,BUILD,STAGE,MODE) writes the routed timing of a stage
define change_report
	@mkdir -p $1/logs
	@FLOW_BUILD=$1 REPORT_STAGE=$2 REPORT_MODE=$3 REPORT_SDC=$(call mode_sdc,$3) REPORT_PROPAGATED=1 REPORT_EXTRACT=1 \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_timing.tcl > $1/logs/$2_$3.log 2>&1 \
	  || { tail -n 30 $1/logs/$2_$3.log; exit 1; }
	@grep -h "$2_$3_" $1/reports/metrics.tsv
endef

# ============================================================================
# Hold, fill, GDS and timing after the edit stage
# ============================================================================

# $(eval $(call change_stages,BUILD,RELEASE,EDIT_STAGE)): the release's hold
# stage again, unchanged, over every endpoint, then fill and GDS as in the
# release flow, and the routed timing of both stages
define change_stages
$1/stamps/6_3_hold.hash: FORCE $1/$3.odb
	$$(call change_hash,$1,6_3_hold,$$(FLOW_DIR)/eco.tcl $$(FLOW_DIR)/hold_repair.tcl $1/$3.odb $$(FLOW_SDCS))

$1/6_3_hold.odb: private export ECO_SOURCE := $3
$1/6_3_hold.odb: private export ECO_STAGE  := 6_3_hold
$1/6_3_hold.odb: private export ECO_SCRIPT := $$(FLOW_DIR)/hold_repair.tcl
$1/6_3_hold.odb: $1/stamps/6_3_hold.hash
	$$(call change_layout,$1,$2,eco,6_3_hold)

$1/stamps/7_1_fill.hash: FORCE $1/6_3_hold.odb
	$$(call change_hash,$1,7_1_fill,$$(FLOW_DIR)/fill.tcl $1/6_3_hold.odb $$(FLOW_SDCS))

$1/7_1_fill.odb: $1/stamps/7_1_fill.hash
	$$(call change_layout,$1,$2,fill,7_1_fill)

$1/7_2_gds.gds: $1/7_1_fill.odb flow/lib/gds_merge.py
	@echo "layout: 7_2_gds (release $2)"
	@PLATFORM_DIR=$$(PLATFORM_DIR) taskset -c $$(FLOW_CPUS) $$(PYTHON_GDS) flow/lib/gds_merge.py \
	  $1/7_1_fill.def $$@ $$(GDS_LEFS) > $1/logs/7_2_gds.log 2>&1 \
	  || { tail -n 20 $1/logs/7_2_gds.log; exit 1; }
	@tail -n 2 $1/logs/7_2_gds.log

$1/7_1_fill.v $1/7_1_fill.pg.v $1/7_1_fill.def: $1/7_1_fill.odb

$1/reports/$3_%.rpt: $1/$3.odb $$(FLOW_DIR)/report_timing.tcl $$(MODE_SDCS) $$(SHIFT_SDC)
	$$(call change_report,$1,$3,$$*)

$1/reports/6_3_hold_%.rpt: $1/6_3_hold.odb $$(FLOW_DIR)/report_timing.tcl $$(MODE_SDCS) $$(SHIFT_SDC)
	$$(call change_report,$1,6_3_hold,$$*)
endef

# ============================================================================
# Equivalence with release 1.1's patched RTL
# ============================================================================

# $(eval $(call change_equivalence,BUILD)): the final netlist of a change
# against release 1.1's patched RTL, with scan_en at 0
define change_equivalence
$1/equivalence/equiv.hash: FORCE $1/7_1_fill.v
	$$(call content_hash,$$@,$$(FS_RTL) $1/7_1_fill.v $$(FS_BUILD)/stamps/synth.hash $$(EQUIV_JOB) tools/drop_outputs.py,$$(SYNTH_VERSION) $$(EQUIV_VERSION))

$1/equivalence/pass: private RTL := $$(FS_RTL)
$1/equivalence/pass: $1/equivalence/equiv.hash $$(FS_SYNTH)
	rm -f $$@
	$$(call run_equivalence,$1/7_1_fill.v,$$(FS_BUILD)/synth_stages,$1/equivalence)
	touch $$@
endef
