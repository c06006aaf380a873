# ----------------------------------------------------------------------------
# Makefile - chives_dbf from RTL to layout
# ----------------------------------------------------------------------------

DESIGN       := chives_dbf
BUILD        := build/$(DESIGN)

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

include tools/tools.mk

# ============================================================================
# Sources and kit
# ============================================================================

# Release 1.0's sources; a grade with patched copies sets RTL to those
BASE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL          := $(BASE_RTL)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Slow-corner cells of one threshold flavour
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$1_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$1_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$1_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$1_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$1_SS_nldm_220123.lib

MACROS       := fakeram_256x64 fakeram7_64x28
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Cells without a scan twin (DFFHQx4, DFFLQx4), latches, scan flops that the
# flow swaps in itself, and the platform's smallest cells.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*

# ============================================================================
# Content stamps
# ============================================================================

# $(call content_hash,STAMP,FILES,TEXT) rewrites STAMP only when the content
# of FILES or the TEXT changes. A stage depends on its stamp, so it is redone
# for new content and never for a new date alone.
define content_hash
	@mkdir -p $(dir $1)
	@{ printf '%s\n' "$3"; sha256sum $2; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

# SLVT gave the placed MAC accumulate 7.6 ps at 9% of the cells, well inside
# the specification's 35%.
SYNTH_VT      := LVT RVT SLVT
SYNTH_LIBS    := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt)))
SYNTH_LEFS    := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(SYNTH_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
                 $(MACRO_LEFS)
# The speed grade's mode files are constraints/MODE$(SDC_SUFFIX).sdc, all of
# them sourcing constraints/common.sdc; release 1.0's grade has no suffix
SDC_SUFFIX    ?=
mode_sdc       = constraints/$1$(SDC_SUFFIX).sdc
SYNTH_SDC     := $(call mode_sdc,flow)
SYNTH_NETLIST := $(BUILD)/synth.v

$(BUILD)/synth.hash: FORCE
	$(call content_hash,$@,$(RTL) design.json tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) $(DONT_USE) $(SYNTH_THREADS)$(if $(SYNTH_GATING), $(SYNTH_GATING)))

$(SYNTH_NETLIST): $(BUILD)/synth.hash
	$(call run_synthesis,$(BUILD))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ============================================================================
# Layout
# ============================================================================

FLOW_SDC     := $(call mode_sdc,flow)
export PLATFORM_DIR SYNTH_NETLIST FLOW_SDC
export FLOW_BUILD := $(BUILD)

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include scripts/drop.mk
include formal/formal.mk
include formal/mutants_3lane.mk
include eco/change.mk
include eco/eco.mk
include eco/spares.mk
include eco/inventory.mk
include eco/overflow.mk
include eco/overflow_bench.mk
include eco/overflow_inventory.mk
include eco/overflow_masks.mk
include grade_1125/grade.mk
include part_3lane/part.mk
include lowpower/lowpower.mk
include scripts/span.mk


# ============================================================================
# Equivalence
# ============================================================================

EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt))) $(MACRO_LIBS)

$(BUILD)/equivalence/equiv.hash: FORCE $(FLOW_NETLIST)
	$(call content_hash,$@,$(RTL) $(FLOW_NETLIST) $(BUILD)/synth.hash $(EQUIV_JOB) tools/drop_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(BUILD)/equivalence/pass: $(BUILD)/equivalence/equiv.hash
	rm -f $@
	$(call run_equivalence,$(FLOW_NETLIST),$(BUILD)/synth_stages,$(BUILD)/equivalence)
	touch $@

.PHONY: equivalence
equivalence: $(BUILD)/equivalence/pass

# ============================================================================
# Early sign-off
# ============================================================================

EARLY_OUT ?= build/signoff/$(DESIGN).early

# Constraints and taps of the placed design in every mode and corner
.PHONY: early
early: $(FLOW_DEF)
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DEF) --out $(EARLY_OUT)

# ============================================================================
# Continuous integration
# ============================================================================

CI_CHECKS    ?= lock,design,bench,coverage,mutants
FS_CI_CHECKS ?= lock,design,bench
CI_OUT    ?= build/signoff

# Bench at 3, 5 and 6 lanes, on a copy of the package under build/lanes
.PHONY: lanes
lanes:
	tests/run_lanes.sh

# Reference model: self-test, vectors as generated, weight error
.PHONY: model-check
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/check_error.py

# make ci runs release 3.0's steps (ci-3lane) and release 4.0's
# (ci-lowpower) beside those of the other releases (ci-levels), each in a
# make of its own whose log follows theirs. Their sources are made first,
# and their makes leave every source stamp alone, so no two write the same
# file.
#
# In ci-levels each step stops the run when it fails: the model checks,
# the four-state reset run and the step read count of the RTL, the bench,
# coverage and mutants, release 1.0's power window against its measured
# span, the release 1.1 patches with their bench, the
# release 1.2 sign-off configuration read without a run (its sources are
# release 1.1's, and its layout needs the routed release), the release 1.3
# patches with their bench, the mask list's and DRC window reader's small
# cases, the flow through global placement with stitched chains,
# equivalence of that netlist with the RTL, the early sign-off on the
# placed DEF, then the floorplan and scan checks, and last release 2.0's
# configuration read without a run, its flow through global placement at
# 888 ps, its early sign-off and its floorplan checks.
.PHONY: ci ci-levels ci-3lane ci-lowpower
ci: sram-libs
	$(MAKE) --no-print-directory overflow-src p3-src lp-src
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-3lane > $(CI_OUT)/ci-3lane.log 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory ci-lowpower > $(CI_OUT)/ci-lowpower.log 2>&1 & grade=$$!; \
	status=0; $(MAKE) --no-print-directory ci-levels || status=1; \
	wait $$part || { echo "ci: release 3.0's steps failed"; status=1; }; \
	wait $$grade || { echo "ci: release 4.0's steps failed"; status=1; }; \
	echo "ci: release 3.0's steps:"; cat $(CI_OUT)/ci-3lane.log; \
	echo "ci: release 4.0's steps:"; cat $(CI_OUT)/ci-lowpower.log; exit $$status

ci-levels: model-check reset-known-rtl step-reads test-step-reads sram-libs test-sram-libs
	signoff run signoff/$(DESIGN).toml --only $(CI_CHECKS) --out $(CI_OUT)/ci-bench
	$(MAKE) --no-print-directory SPAN_SRC_MAKE= power-window-$(DESIGN)
	$(MAKE) --no-print-directory fullscale-src
	signoff run signoff/$(FS_NAME).toml --only $(FS_CI_CHECKS) --out $(CI_OUT)/ci-fullscale
	signoff validate signoff/$(SP_NAME).toml
	$(MAKE) --no-print-directory overflow-src
	signoff run signoff/$(OV_NAME).toml --only $(FS_CI_CHECKS) --out $(CI_OUT)/ci-overflow
	$(MAKE) --no-print-directory test-gds-layers test-drc-windows
	$(MAKE) --no-print-directory place-global
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early EARLY_OUT=$(CI_OUT)/ci-early
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan
	signoff validate signoff/$(G2_NAME).toml
	$(MAKE) --no-print-directory g2-src
	signoff run signoff/$(G2_NAME).toml --only $(FS_CI_CHECKS) --out $(CI_OUT)/ci-1125
	$(MAKE) --no-print-directory g2-place-global
	$(MAKE) --no-print-directory g2-early G2_EARLY_OUT=$(CI_OUT)/ci-early-1125
	$(MAKE) --no-print-directory g2-check-floorplan g2-test-check-floorplan

# Release 3.0: lock, design and bench checks, its flow through global
# placement with stitched chains, floorplan checks with their bad
# floorplans, equivalence and the early sign-off
P3_CI_KEEP := -o $(OV_SRC)/applied -o $(P3_SRC)/applied

ci-3lane:
	signoff run signoff/$(P3_NAME).toml --only $(FS_CI_CHECKS) --out $(CI_OUT)/ci-3lane
	+$(call p3_make,$(P3_CI_KEEP) place-global check-floorplan test-check-floorplan equivalence)
	signoff run signoff/$(P3_NAME).toml --early $(P3_BUILD)/4_1_gplace.def --out $(CI_OUT)/ci-early-3lane

# Release 4.0: the net activity reader's and VCD cutter's cases, its power window against
# its measured span with the window check's bad cases, lock, design and
# bench checks, the workload's port traffic on its RTL, its flow through global
# placement with stitched chains, floorplan checks with their bad
# floorplans, equivalence and the early sign-off. Its sources are made
# before, and left alone here.
LP_CI_KEEP := -o $(OV_SRC)/applied -o $(LP_SRC)/applied

ci-lowpower:
	signoff validate signoff/$(LP_NAME).toml
	$(MAKE) --no-print-directory $(LP_CI_KEEP) test-lp-saif test-vcd-window
	$(MAKE) --no-print-directory $(LP_CI_KEEP) SPAN_SRC_MAKE= test-power-windows
	signoff run signoff/$(LP_NAME).toml --only $(FS_CI_CHECKS) --out $(CI_OUT)/ci-lowpower
	$(MAKE) --no-print-directory $(LP_CI_KEEP) $(LP_POWER_VCD)
	+$(call lp_make,$(LP_CI_KEEP) place-global check-floorplan test-check-floorplan equivalence)
	signoff run signoff/$(LP_NAME).toml --early $(LP_BUILD)/4_1_gplace.def --out $(CI_OUT)/ci-early-lowpower

# ============================================================================
# Sign-off
# ============================================================================

# The power analysis adds the specification's figure for each SRAM, so it
# reads copies of their Liberty files with the kit's power set to zero.
SRAM_LIB_DIR := build/sram-libs
SRAM_LIBS    := $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/$(macro).lib)

$(SRAM_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/sram_power_zero.py
	@mkdir -p $(dir $@)
	python3 scripts/sram_power_zero.py $< $@

.PHONY: sram-libs
sram-libs: $(SRAM_LIBS)

# A cell library has no single cell leakage, so the copier must refuse it
.PHONY: test-sram-libs
test-sram-libs:
	@mkdir -p $(SRAM_LIB_DIR)
	@if python3 scripts/sram_power_zero.py $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(SRAM_LIB_DIR)/bad.lib; then \
	  echo "test-sram-libs: FAIL, a cell library was copied"; exit 1; \
	else echo "test-sram-libs: PASS, the cell library was refused"; fi

SIGNOFF_OUT    ?= build/signoff/$(DESIGN)
FS_SIGNOFF_OUT ?= build/signoff/$(FS_NAME)
SP_SIGNOFF_OUT ?= build/signoff/$(SP_NAME)
OV_SIGNOFF_OUT ?= build/signoff/$(OV_NAME)
G2_SIGNOFF_OUT ?= build/signoff/$(G2_NAME)

# Release 1.0 to GDS and its sign-off run with the own checks and views,
# then the release 1.1 change on its routed database, the release 1.2
# spares on release 1.1's and the release 1.3 metal change on release
# 1.2's filled database, release 2.0, the 1.125 GHz grade, laid out again
# from synthesis, release 3.0, the three-lane part, and last release 4.0,
# the power-recovered 1.0625 GHz grade, each with its own sign-off run,
# checks and views.
# Each step runs even when one before it is open or fails, and make fails
# if any step failed.
.PHONY: signoff signoff-release signoff-fullscale signoff-spares signoff-overflow signoff-1125 signoff-3lane signoff-lowpower
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-fullscale || status=1; \
	$(MAKE) --no-print-directory signoff-spares || status=1; \
	$(MAKE) --no-print-directory signoff-overflow || status=1; \
	$(MAKE) --no-print-directory signoff-1125 || status=1; \
	$(MAKE) --no-print-directory signoff-3lane || status=1; \
	$(MAKE) --no-print-directory signoff-lowpower || status=1; \
	exit $$status

signoff-release: sram-libs
	$(MAKE) --no-print-directory gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks test-own-checks views test-views power-window-$(DESIGN) || status=1; \
	exit $$status

signoff-fullscale: sram-libs
	$(MAKE) --no-print-directory fullscale-gds
	status=0; \
	signoff run signoff/$(FS_NAME).toml --out $(FS_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k fullscale-equivalence test-fullscale-patch fullscale-checks fullscale-views \
	  power-window-$(FS_NAME) || status=1; \
	exit $$status

signoff-spares: sram-libs
	$(MAKE) --no-print-directory spares-gds
	status=0; \
	signoff run signoff/$(SP_NAME).toml --out $(SP_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k spares-inventory check-spares-inventory-file test-spares-inventory check-spares-db test-check-spares-db spares-equivalence spares-checks spares-views \
	  power-window-$(SP_NAME) || status=1; \
	exit $$status

# Release 1.3's layout needs neither its patched sources nor their
# synthesis, which its sign-off reads, so both are built here
signoff-overflow: sram-libs
	$(MAKE) --no-print-directory overflow-gds overflow-src overflow-synth
	status=0; \
	signoff run signoff/$(OV_NAME).toml --out $(OV_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k overflow-equivalence check-overflow-wires test-overflow-wires \
	  test-overflow-patch overflow-inventory check-overflow-inventory-file test-overflow-inventory check-overflow-db test-overflow-db \
	  overflow-masks check-overflow-masks-file test-gds-layers test-drc-windows overflow-paths \
	  overflow-checks overflow-views power-window-$(OV_NAME) || status=1; \
	exit $$status

# Release 2.0 from synthesis at 888 ps, with its sign-off, own checks,
# spare checks, equivalence, pin table, views, chip session and drop. Its
# pin table is compared with release 1.3's filled layout, built before it,
# and release 1.3's patched bench must come through byte-identical.
signoff-1125: sram-libs
	$(MAKE) --no-print-directory g2-bench-sums
	$(MAKE) --no-print-directory g2-gds g2-src
	status=0; \
	signoff run signoff/$(G2_NAME).toml --out $(G2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k g2-final-equivalence g2-checks g2-inventory check-g2-inventory-file \
	  test-g2-inventory check-g2-spares-db test-g2-spares-db check-g2-pins test-g2-pins g2-views g2-chip g2-drop \
	  test-g2-bench-sums power-window-$(G2_NAME) || status=1; \
	$(MAKE) --no-print-directory check-g2-bench-sums || status=1; \
	exit $$status

# Release 3.0 from synthesis on its own outline, with its sign-off, its
# floorplan checks on the placed and filled layouts, own checks, spare
# checks, final equivalence, views, chip session and drop
signoff-3lane: sram-libs
	$(MAKE) --no-print-directory p3-gds p3-src
	status=0; \
	signoff run signoff/$(P3_NAME).toml --out $(P3_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k p3-check-floorplan p3-test-check-floorplan p3-check-layout $(P3_OWN_CHECKS) \
	  power-window-$(P3_NAME) || status=1; \
	exit $$status

# Release 4.0 from its power-recovered synthesis in release 1.3's slot,
# with its sign-off, floorplan checks, own checks, spare checks, final and
# unit equivalence, views, chip session, drop and power breakdown
signoff-lowpower: sram-libs
	$(MAKE) --no-print-directory lp-gds lp-src
	status=0; \
	signoff run signoff/$(LP_NAME).toml --out $(LP_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k lp-check-floorplan lp-test-check-floorplan $(LP_OWN_CHECKS) \
	  power-window-$(LP_NAME) test-power-windows || status=1; \
	exit $$status
