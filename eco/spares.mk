# ----------------------------------------------------------------------------
# spares.mk - release 1.2 spare groups on release 1.1's layout
# ----------------------------------------------------------------------------
# The function and sources are release 1.1's, so the checks read its
# patched sources and resynthesized netlist under FS_BUILD.

SP_NAME  := $(DESIGN)_spares
SP_BUILD := build/$(SP_NAME)

# ============================================================================
# Layout change
# ============================================================================

# The start is release 1.1's hold-repaired routed database, before fill
$(SP_BUILD)/start.odb: $(FS_BUILD)/6_3_hold.odb
	@mkdir -p $(@D)
	cp $< $@

$(SP_BUILD)/stamps/6_2_spares.hash: FORCE $(SP_BUILD)/start.odb
	$(call change_hash,$(SP_BUILD),6_2_spares,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan.tcl eco/spares/units.txt $(SP_BUILD)/start.odb $(FLOW_SDCS))

$(SP_BUILD)/6_2_spares.odb: private export ECO_SOURCE  := start
$(SP_BUILD)/6_2_spares.odb: private export ECO_STAGE   := 6_2_spares
$(SP_BUILD)/6_2_spares.odb: private export ECO_SCRIPT  := $(FLOW_DIR)/spares.tcl
$(SP_BUILD)/6_2_spares.odb: private export SPARE_UNITS := eco/spares/units.txt
$(SP_BUILD)/6_2_spares.odb: $(SP_BUILD)/stamps/6_2_spares.hash
	$(call change_layout,$(SP_BUILD),1.2,eco,6_2_spares)

# Hold, fill, GDS and routed timing as every change has them. The filled
# database is the start of any later metal-only change, so make keeps it.
$(eval $(call change_stages,$(SP_BUILD),1.2,6_2_spares))

.PRECIOUS: $(SP_BUILD)/7_1_fill.odb $(SP_BUILD)/7_1_fill.def

.PHONY: spares-route spares-hold spares-fill spares-gds
spares-route: $(SP_BUILD)/6_2_spares.odb
spares-hold:  $(SP_BUILD)/6_3_hold.odb
spares-fill:  $(SP_BUILD)/7_1_fill.odb
spares-gds:   $(SP_BUILD)/7_2_gds.gds

.PHONY: spares-timing
spares-timing: $(foreach stage,6_2_spares 6_3_hold,$(foreach mode,func mbist shift,$(SP_BUILD)/reports/$(stage)_$(mode).rpt))

# ============================================================================
# Checks of the change
# ============================================================================

# The final netlist against release 1.1's patched RTL, with scan_en at 0
$(eval $(call change_equivalence,$(SP_BUILD)))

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
