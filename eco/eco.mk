# ----------------------------------------------------------------------------
# eco.mk - release 1.1 full-scale flags as a change of the release layout
# ----------------------------------------------------------------------------
# Release 1.0's files stay as they are. The change patches copies of the
# RTL, the testbench and the model under FS_BUILD, synthesizes the patched
# RTL and edits the release's hold-repaired routed database.

FS_NAME     := $(DESIGN)_fullscale
FS_BUILD    := build/$(FS_NAME)
FS_SRC      := $(FS_BUILD)/src
FS_PATCHES  := $(sort $(wildcard eco/fullscale/*.patch))
FS_SOURCES  := $(BASE_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py))
FS_RTL      := $(patsubst rtl/%,$(FS_SRC)/rtl/%,$(BASE_RTL))

# ============================================================================
# Patched sources
# ============================================================================

$(FS_BUILD)/stamps/src.hash: FORCE
	$(call content_hash,$@,$(FS_SOURCES) $(FS_PATCHES),)

# Every patch must apply without fuzz
$(FS_SRC)/applied: $(FS_BUILD)/stamps/src.hash
	@rm -rf $(FS_SRC) && mkdir -p $(FS_SRC)
	@cp -r rtl tb model $(FS_SRC)/
	@for patch in $(FS_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(FS_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: patched sources in $(FS_SRC)"

$(FS_RTL): $(FS_SRC)/applied

.PHONY: fullscale-src
fullscale-src: $(FS_SRC)/applied

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

FS_SYNTH := $(FS_BUILD)/synth.v

$(FS_BUILD)/stamps/synth.hash: FORCE $(FS_SRC)/applied
	$(call content_hash,$@,$(FS_RTL) tools/synth.tcl constraints/flow.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) $(DONT_USE) $(SYNTH_THREADS))

$(FS_SYNTH): private RTL := $(FS_RTL)
$(FS_SYNTH): $(FS_BUILD)/stamps/synth.hash
	$(call run_synthesis,$(FS_BUILD))

.PHONY: fullscale-synth
fullscale-synth: $(FS_SYNTH)

# ============================================================================
# Changed points
# ============================================================================

# The start is release 1.0's hold-repaired routed database, before fill
FS_START := $(BUILD)/6_3_hold.odb

$(FS_BUILD)/start.odb: $(FS_START)
	@mkdir -p $(@D)
	cp $< $@

$(FS_BUILD)/release.v: private export NETLIST_DB  := $(FS_BUILD)/start.odb
$(FS_BUILD)/release.v: private export NETLIST_OUT := $(FS_BUILD)/release.v
$(FS_BUILD)/release.v: $(FS_BUILD)/start.odb $(FLOW_DIR)/netlist.tcl
	$(call change_layout,$(FS_BUILD),1.1,netlist,release_netlist)

FS_CHANGES := $(FS_BUILD)/changes

$(FS_CHANGES)/changed_points.txt: $(FS_SYNTH) $(FS_BUILD)/release.v tools/eqcheck_changes.yaml tools/eqcheck_points.py eco/cut_registers.py
	$(call run_changed_points,$(FS_SYNTH),$(FS_BUILD)/release.v,$(FS_CHANGES))

# The OR term of the changed release registers
FS_TERM := $(FS_BUILD)/read_fullscale.v

$(FS_TERM): eco/fullscale/read_fullscale.sv
	$(call synthesize_module,read_fullscale,$<,$@)

# Every changed point needs its patch, or the stage stops here
FS_PATCH_LIST ?= eco/fullscale/patch_list.txt
FS_PATCH      ?= $(FS_BUILD)/patch.tcl
FS_LEFS       := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)

$(FS_PATCH): $(FS_CHANGES)/changed_points.txt $(FS_PATCH_LIST) $(FS_TERM) eco/build_patch.py
	python3 eco/build_patch.py $(FS_SYNTH) $(FS_CHANGES)/new_registers.txt $(FS_CHANGES)/changed_points.txt \
	  $(FS_PATCH_LIST) $(FS_TERM) $@ $(FS_LEFS)

.PHONY: fullscale-patch
fullscale-patch: $(FS_PATCH)

# A patch list without the read data change must stop the stage
.PHONY: test-fullscale-patch
test-fullscale-patch: $(FS_CHANGES)/changed_points.txt $(FS_TERM)
	@mkdir -p $(FS_BUILD)/test_patch
	@grep -v 'ring_out_data\[2\]' $(FS_PATCH_LIST) > $(FS_BUILD)/test_patch/patch_list.txt
	@bash scripts/expect_fail.sh patch_list_without_read_data 'changed point u_ring_node.ring_out_data\[2\].* has no patch' \
	  $(FS_BUILD)/test_patch/make.log \
	  $(MAKE) --no-print-directory $(FS_BUILD)/test_patch/patch.tcl \
	    FS_PATCH_LIST=$(FS_BUILD)/test_patch/patch_list.txt FS_PATCH=$(FS_BUILD)/test_patch/patch.tcl

# ============================================================================
# Layout change
# ============================================================================

# The new cells on the routed release, rerouted incrementally
$(FS_BUILD)/stamps/6_2_fullscale.hash: FORCE $(FS_BUILD)/start.odb $(FS_PATCH)
	$(call change_hash,$(FS_BUILD),6_2_fullscale,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/fullscale.tcl $(FLOW_DIR)/scan.tcl $(FS_BUILD)/start.odb $(FS_PATCH) $(FLOW_SDCS))

$(FS_BUILD)/6_2_fullscale.odb: private export ECO_SOURCE      := start
$(FS_BUILD)/6_2_fullscale.odb: private export ECO_STAGE       := 6_2_fullscale
$(FS_BUILD)/6_2_fullscale.odb: private export ECO_SCRIPT      := $(FLOW_DIR)/fullscale.tcl
$(FS_BUILD)/6_2_fullscale.odb: private export FULLSCALE_PATCH := $(FS_PATCH)
$(FS_BUILD)/6_2_fullscale.odb: $(FS_BUILD)/stamps/6_2_fullscale.hash
	$(call change_layout,$(FS_BUILD),1.1,eco,6_2_fullscale)

# Hold, fill, GDS and routed timing as every change has them
$(eval $(call change_stages,$(FS_BUILD),1.1,6_2_fullscale))

.PHONY: fullscale-route fullscale-hold fullscale-fill fullscale-gds
fullscale-route: $(FS_BUILD)/6_2_fullscale.odb
fullscale-hold:  $(FS_BUILD)/6_3_hold.odb
fullscale-fill:  $(FS_BUILD)/7_1_fill.odb
fullscale-gds:   $(FS_BUILD)/7_2_gds.gds

.PHONY: fullscale-timing
fullscale-timing: $(foreach stage,6_2_fullscale 6_3_hold,$(foreach mode,func mbist shift,$(FS_BUILD)/reports/$(stage)_$(mode).rpt))

# ============================================================================
# Checks of the change
# ============================================================================

# The changed layout's netlist against the patched RTL, with scan_en at 0
$(eval $(call change_equivalence,$(FS_BUILD)))

.PHONY: fullscale-equivalence
fullscale-equivalence: $(FS_BUILD)/equivalence/pass

# The own checks on the changed layout and the patched sources: scan shift
# through every chain at its new length, control outputs known after reset,
# the targets and the step memory reads
FS_CHECK_VARS := FINAL_NETLIST=$(FS_BUILD)/7_1_fill.v FINAL_DB=$(FS_BUILD)/7_1_fill.odb \
                 SCAN_REPORT=$(FS_BUILD)/reports/scan_chains.txt CHECKS_DIR=$(FS_BUILD)/checks \
                 CHECK_RTL='$(FS_RTL)' CHECK_BENCH=$(FS_SRC)/tb/chives_dbf_tb.sv

.PHONY: fullscale-checks fullscale-views
fullscale-checks: $(FS_BUILD)/7_1_fill.v $(FS_BUILD)/7_1_fill.odb $(FS_SRC)/applied
	$(MAKE) --no-print-directory -k own-checks test-own-checks $(FS_CHECK_VARS)

# Hand-off views of release 1.1 from the changed layout
fullscale-views: $(FS_BUILD)/7_2_gds.gds $(FS_BUILD)/7_1_fill.v
	$(MAKE) --no-print-directory views test-views VIEW_BUILD=$(FS_BUILD)

# Picture of the added cells on the changed layout
FS_PICTURE := runs/chives_dbf_fullscale_cells.png

$(FS_PICTURE): $(FS_BUILD)/7_1_fill.def $(FS_BUILD)/7_1_fill.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(FS_BUILD)/7_1_fill.def $(FS_BUILD)/reports/fullscale_cells.txt $@ $(GDS_LEFS)
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

.PHONY: fullscale-picture
fullscale-picture: $(FS_PICTURE)

# The views of release 1.1 read into the chip-level session
.PHONY: fullscale-chip
fullscale-chip: $(FS_BUILD)/7_2_gds.gds $(FS_BUILD)/7_1_fill.v
	$(MAKE) --no-print-directory chip-session VIEW_BUILD=$(FS_BUILD)
