# ----------------------------------------------------------------------------
# overflow.mk - release 1.3 overflow rule, metal only on release 1.2
# ----------------------------------------------------------------------------

OV_NAME    := $(DESIGN)_overflow
OV_BUILD   := build/$(OV_NAME)
OV_SRC     := $(OV_BUILD)/src
OV_PATCHES := $(FS_PATCHES) $(sort $(wildcard eco/overflow/*.patch))
OV_RTL     := $(patsubst rtl/%,$(OV_SRC)/rtl/%,$(BASE_RTL))

# ============================================================================
# Patched sources
# ============================================================================

# Release 1.1's patches first, then release 1.3's, each without fuzz
$(OV_BUILD)/stamps/src.hash: FORCE
	$(call content_hash,$@,$(FS_SOURCES) $(OV_PATCHES),)

$(OV_SRC)/applied: $(OV_BUILD)/stamps/src.hash
	@rm -rf $(OV_SRC) && mkdir -p $(OV_SRC)
	@cp -r rtl tb model $(OV_SRC)/
	@for patch in $(OV_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(OV_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: patched sources in $(OV_SRC)"

$(OV_RTL): $(OV_SRC)/applied

.PHONY: overflow-src
overflow-src: $(OV_SRC)/applied

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

OV_SYNTH := $(OV_BUILD)/synth.v

$(OV_BUILD)/stamps/synth.hash: FORCE $(OV_SRC)/applied
	$(call content_hash,$@,$(OV_RTL) tools/synth.tcl constraints/flow.sdc constraints/common.sdc /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) $(DONT_USE) $(SYNTH_THREADS))

$(OV_SYNTH): private RTL := $(OV_RTL)
$(OV_SYNTH): $(OV_BUILD)/stamps/synth.hash
	$(call run_synthesis,$(OV_BUILD))

.PHONY: overflow-synth
overflow-synth: $(OV_SYNTH)

# ============================================================================
# Metal change
# ============================================================================

# The start is release 1.2's filled database, fill and spares included
OV_PATCH_LIST ?= eco/overflow/patch_list.txt

$(OV_BUILD)/start.odb: $(SP_BUILD)/7_1_fill.odb
	@mkdir -p $(@D)
	cp $< $@

# Connections of the patch list by odb
$(OV_BUILD)/stamps/6_1_patch.hash: FORCE $(OV_BUILD)/start.odb
	$(call change_hash,$(OV_BUILD),6_1_patch,$(FLOW_DIR)/metal_patch.tcl $(OV_BUILD)/start.odb $(OV_PATCH_LIST))

$(OV_BUILD)/6_1_patch.odb: private export PATCH_LIST := $(OV_PATCH_LIST)
$(OV_BUILD)/6_1_patch.odb: $(OV_BUILD)/stamps/6_1_patch.hash
	$(call change_layout,$(OV_BUILD),1.3,metal_patch,6_1_patch)

$(OV_BUILD)/6_1_patch.def $(OV_BUILD)/reports/patch_pins.txt: $(OV_BUILD)/6_1_patch.odb

# Branches to the pins that leave a net cut, and the route plan
$(OV_BUILD)/6_2_cut.def: $(OV_BUILD)/6_1_patch.def $(OV_BUILD)/reports/patch_pins.txt $(OV_PATCH_LIST) flow/lib/metal_wires.py
	python3 flow/lib/metal_wires.py prune --def $(OV_BUILD)/6_1_patch.def --pins $(OV_BUILD)/reports/patch_pins.txt \
	  --patch-list $(OV_PATCH_LIST) --output $@ --plan $(OV_BUILD)/reports/route_plan.txt \
	  --report $(OV_BUILD)/reports/wire_cuts.txt

$(OV_BUILD)/reports/route_plan.txt $(OV_BUILD)/reports/wire_cuts.txt: $(OV_BUILD)/6_2_cut.def

# New branches on M2 to M4 in a scratch session with every wire held
$(OV_BUILD)/stamps/6_2_scratch.hash: FORCE $(OV_BUILD)/6_2_cut.def
	$(call change_hash,$(OV_BUILD),6_2_scratch,$(FLOW_DIR)/metal_route.tcl $(OV_BUILD)/6_2_cut.def $(OV_BUILD)/reports/route_plan.txt)

$(OV_BUILD)/6_2_scratch.def: private export METAL_CUT_DEF := $(OV_BUILD)/6_2_cut.def
$(OV_BUILD)/6_2_scratch.def: private export METAL_PLAN    := $(OV_BUILD)/reports/route_plan.txt
$(OV_BUILD)/6_2_scratch.def: private export METAL_ROUTED  := $(OV_BUILD)/6_2_scratch.def
$(OV_BUILD)/6_2_scratch.def: $(OV_BUILD)/stamps/6_2_scratch.hash
	$(call change_layout,$(OV_BUILD),1.3,metal_route,6_2_route)

$(OV_BUILD)/6_2_route.def: $(OV_BUILD)/6_2_scratch.def $(OV_BUILD)/6_2_cut.def flow/lib/metal_wires.py
	python3 flow/lib/metal_wires.py splice --def $(OV_BUILD)/6_2_cut.def --routed $(OV_BUILD)/6_2_scratch.def \
	  --plan $(OV_BUILD)/reports/route_plan.txt --output $@

# The spliced DEF as the final database, fill as release 1.2 placed it
$(OV_BUILD)/stamps/7_1_fill.hash: FORCE $(OV_BUILD)/6_2_route.def
	$(call change_hash,$(OV_BUILD),7_1_fill,$(FLOW_DIR)/metal_final.tcl $(OV_BUILD)/6_2_route.def $(OV_PATCH_LIST))

$(OV_BUILD)/7_1_fill.odb: private export METAL_ROUTE_DEF := $(OV_BUILD)/6_2_route.def
$(OV_BUILD)/7_1_fill.odb: private export PATCH_LIST      := $(OV_PATCH_LIST)
$(OV_BUILD)/7_1_fill.odb: $(OV_BUILD)/stamps/7_1_fill.hash
	$(call change_layout,$(OV_BUILD),1.3,metal_final,7_1_fill)

$(OV_BUILD)/7_1_fill.v $(OV_BUILD)/7_1_fill.pg.v $(OV_BUILD)/7_1_fill.def: $(OV_BUILD)/7_1_fill.odb

$(OV_BUILD)/7_2_gds.gds: $(OV_BUILD)/7_1_fill.odb flow/lib/gds_merge.py
	@echo "layout: 7_2_gds (release 1.3)"
	@PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(FLOW_CPUS) $(PYTHON_GDS) flow/lib/gds_merge.py \
	  $(OV_BUILD)/7_1_fill.def $@ $(GDS_LEFS) > $(OV_BUILD)/logs/7_2_gds.log 2>&1 \
	  || { tail -n 20 $(OV_BUILD)/logs/7_2_gds.log; exit 1; }
	@tail -n 2 $(OV_BUILD)/logs/7_2_gds.log

.PHONY: overflow-patch overflow-route overflow-fill overflow-gds
overflow-patch: $(OV_BUILD)/6_1_patch.odb
overflow-route: $(OV_BUILD)/6_2_route.def
overflow-fill:  $(OV_BUILD)/7_1_fill.odb
overflow-gds:   $(OV_BUILD)/7_2_gds.gds

# ============================================================================
# Checks of the change
# ============================================================================

# Every net but the patch list's, and every held shape of those, as in
# release 1.2's DEF
.PHONY: check-overflow-wires test-overflow-wires
check-overflow-wires: $(OV_BUILD)/7_1_fill.def $(SP_BUILD)/7_1_fill.def flow/lib/metal_wires.py
	python3 flow/lib/metal_wires.py compare --start $(SP_BUILD)/7_1_fill.def --final $(OV_BUILD)/7_1_fill.def \
	  --report $(OV_BUILD)/reports/nets_changed.txt --patch-list $(OV_PATCH_LIST) \
	  --wires $(OV_BUILD)/reports/changed_wires.txt --boxes $(OV_BUILD)/reports/changed_wires_boxes.txt

test-overflow-wires: $(OV_BUILD)/7_1_fill.def $(SP_BUILD)/7_1_fill.def flow/lib/metal_wires.py
	bash tests/cases/overflow_wires/run.sh $(SP_BUILD)/7_1_fill.def $(OV_BUILD)/7_1_fill.def \
	  $(OV_PATCH_LIST) $(OV_BUILD)/test_wires

# Slack of the changed and sample input paths, release 1.2 against 1.3
$(SP_BUILD)/reports/7_1_fill_paths.tsv: $(SP_BUILD)/7_1_fill.odb $(FLOW_DIR)/report_paths.tcl constraints/func.sdc
	@FLOW_BUILD=$(SP_BUILD) REPORT_STAGE=7_1_fill taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_paths.tcl \
	  > $(SP_BUILD)/logs/7_1_fill_paths.log 2>&1 || { tail -n 20 $(SP_BUILD)/logs/7_1_fill_paths.log; exit 1; }

$(OV_BUILD)/reports/7_1_fill_paths.tsv: $(OV_BUILD)/7_1_fill.odb $(FLOW_DIR)/report_paths.tcl constraints/func.sdc
	@FLOW_BUILD=$(OV_BUILD) REPORT_STAGE=7_1_fill taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_paths.tcl \
	  > $(OV_BUILD)/logs/7_1_fill_paths.log 2>&1 || { tail -n 20 $(OV_BUILD)/logs/7_1_fill_paths.log; exit 1; }

.PHONY: overflow-paths
overflow-paths: $(SP_BUILD)/reports/7_1_fill_paths.tsv $(OV_BUILD)/reports/7_1_fill_paths.tsv
	@join -t '	' <(cut -f1-3 $(SP_BUILD)/reports/7_1_fill_paths.tsv) <(cut -f1-3 $(OV_BUILD)/reports/7_1_fill_paths.tsv) \
	  | sed '1s/^/release 1.2 | release 1.3\n/' | column -t -s '	'

# Picture of the used spares and the changed wires on release 1.2's cells
OV_PICTURE := runs/chives_dbf_overflow.png

$(OV_PICTURE): $(OV_BUILD)/7_1_fill.def $(OV_BUILD)/7_1_fill.odb scripts/eco_picture.py check-overflow-wires
	python3 scripts/eco_picture.py --wires $(OV_BUILD)/reports/changed_wires.txt $(OV_BUILD)/7_1_fill.def \
	  $(OV_BUILD)/reports/used_spares.txt $@ $(GDS_LEFS)
	pngquant --force --quality 40-70 --speed 1 --output $@ $@

.PHONY: overflow-picture
overflow-picture: $(OV_PICTURE)

# ============================================================================
# Equivalence and own checks
# ============================================================================

# The final netlist against release 1.3's patched RTL, with scan_en at 0
$(OV_BUILD)/equivalence/equiv.hash: FORCE $(OV_BUILD)/7_1_fill.v $(OV_BUILD)/stamps/synth.hash
	$(call content_hash,$@,$(OV_RTL) $(OV_BUILD)/7_1_fill.v $(OV_BUILD)/stamps/synth.hash $(EQUIV_JOB) tools/drop_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(OV_BUILD)/equivalence/pass: private RTL := $(OV_RTL)
$(OV_BUILD)/equivalence/pass: $(OV_BUILD)/equivalence/equiv.hash $(OV_SYNTH)
	rm -f $@
	$(call run_equivalence,$(OV_BUILD)/7_1_fill.v,$(OV_BUILD)/synth_stages,$(OV_BUILD)/equivalence)
	touch $@

.PHONY: overflow-equivalence
overflow-equivalence: $(OV_BUILD)/equivalence/pass

# The own checks on the final layout with release 1.3's sources. The
# chains are release 1.1's, since no flop joins or leaves one.
OV_CHECK_VARS := FINAL_NETLIST=$(OV_BUILD)/7_1_fill.v FINAL_DB=$(OV_BUILD)/7_1_fill.odb \
                 SCAN_REPORT=$(FS_BUILD)/reports/scan_chains.txt CHECKS_DIR=$(OV_BUILD)/checks \
                 CHECK_RTL='$(OV_RTL)' CHECK_BENCH=$(OV_SRC)/tb/chives_dbf_tb.sv \
                 STEP_TOP=$(OV_SRC)/tb/step_reads_tb.sv STEP_RUNS='workload sets stall errors overflow'

.PHONY: overflow-checks overflow-views overflow-chip
overflow-checks: $(OV_BUILD)/7_1_fill.v $(OV_BUILD)/7_1_fill.odb overflow-src
	$(MAKE) --no-print-directory -k own-checks test-own-checks $(OV_CHECK_VARS)

# Hand-off views of release 1.3 from its own layout
overflow-views: $(OV_BUILD)/7_2_gds.gds $(OV_BUILD)/7_1_fill.v
	$(MAKE) --no-print-directory views test-views VIEW_BUILD=$(OV_BUILD)

# The views of release 1.3 read into the chip-level session
overflow-chip: $(OV_BUILD)/7_2_gds.gds $(OV_BUILD)/7_1_fill.v
	$(MAKE) --no-print-directory chip-session VIEW_BUILD=$(OV_BUILD)

# dont_touch on the free spares and their tie nets in the final database,
# by release 1.2's check with the used spares left out
.PHONY: check-overflow-db test-overflow-db
check-overflow-db test-overflow-db: private PNR_THREADS = 1

check-overflow-db: $(OV_BUILD)/7_1_fill.odb scripts/check_spares_db.tcl $(OV_PATCH_LIST)
	@mkdir -p $(OV_BUILD)/checks
	@CHECK_DB=$(OV_BUILD)/7_1_fill.odb CHECK_PATCH_LIST=$(OV_PATCH_LIST) taskset -c $(INVENTORY_CPUS) $(PNR) \
	  scripts/check_spares_db.tcl > $(OV_BUILD)/checks/check_spares_db.log 2>&1 \
	  || { grep -E '^(FAIL|check_spares_db)' $(OV_BUILD)/checks/check_spares_db.log || tail -n 5 $(OV_BUILD)/checks/check_spares_db.log; exit 1; }
	@grep -E '^check_spares_db' $(OV_BUILD)/checks/check_spares_db.log

# A used spare left out of the patch list lacks dont_touch and must fail
test-overflow-db: $(OV_BUILD)/7_1_fill.odb scripts/check_spares_db.tcl $(OV_PATCH_LIST)
	@mkdir -p $(OV_BUILD)/checks/test_db
	@grep -v '^spare spare_g23_or2 ' $(OV_PATCH_LIST) > $(OV_BUILD)/checks/test_db/patch_list.txt
	@bash scripts/expect_fail.sh used_spare_unlisted '^FAIL cell: spare_g23_or2 has no dont_touch' \
	  $(OV_BUILD)/checks/test_db/used_spare_unlisted.log \
	  env CHECK_DB=$(OV_BUILD)/7_1_fill.odb CHECK_PATCH_LIST=$(OV_BUILD)/checks/test_db/patch_list.txt \
	  taskset -c $(INVENTORY_CPUS) $(PNR) scripts/check_spares_db.tcl

# Bad patch lists stop the connection step or the cut
.PHONY: test-overflow-patch
test-overflow-patch: private PNR_THREADS = 1
test-overflow-patch: $(OV_BUILD)/6_1_patch.odb $(OV_BUILD)/reports/patch_pins.txt
	@bash tests/cases/overflow_patch/run.sh "taskset -c $(INVENTORY_CPUS) $(PNR)" $(OV_PATCH_LIST) $(OV_BUILD)
