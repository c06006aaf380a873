# ----------------------------------------------------------------------------
# views.mk - hand-off views of the final layout
# ----------------------------------------------------------------------------

# The release 1.1 change builds its views from its own layout
VIEW_BUILD    ?= $(BUILD)
VIEWS_DIR     := $(VIEW_BUILD)/views
VIEW_DB       := $(VIEW_BUILD)/7_1_fill.odb
VIEW_SCRIPT   := $(FLOW_DIR)/views.tcl
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func mbist shift

# The grade's functional core period in ps, read from its func SDC for the
# view check and the chip session. A recipe that uses it stops when the
# file does not set it exactly once.
FUNC_PERIOD_PS := $(shell sed -n -E 's/^set[[:space:]]+func_period[[:space:]]+([0-9]+(\.[0-9]+)?)[[:space:]]*$$/\1/p' $(call mode_sdc,func))
func_period    = $(if $(filter 1,$(words $(FUNC_PERIOD_PS))),$(FUNC_PERIOD_PS),$(error views: $(call mode_sdc,func) sets func_period '$(FUNC_PERIOD_PS)' and not one period in ps))

# Four threads on four of the layout cores, so that runs repeat
VIEW_THREADS  := 4
VIEW_CPUS     ?= 7-10

VIEW_GDS      := $(VIEWS_DIR)/$(DESIGN).gds
VIEW_NETLIST  := $(VIEWS_DIR)/$(DESIGN).v
VIEW_PG       := $(VIEWS_DIR)/$(DESIGN).pg.v
VIEW_LEF      := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_FILES    := $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_PG) $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

# The thread count is kept from the stage stamps, which would otherwise
# take it up and rebuild the layout
$(VIEW_FILES): private PNR_THREADS := $(VIEW_THREADS)

# $(call run_view,STEP,LOG,SETTINGS)
define run_view
	@mkdir -p $(VIEWS_DIR) $(VIEW_BUILD)/logs
	@echo "views: $2"
	@$3 FLOW_BUILD=$(VIEW_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_STEP=$1 VIEW_THREADS=$(VIEW_THREADS) \
	  taskset -c $(VIEW_CPUS) $(PNR) $(VIEW_SCRIPT) > $(VIEW_BUILD)/logs/views_$2.log 2>&1 \
	  || { tail -n 30 $(VIEW_BUILD)/logs/views_$2.log; exit 1; }
endef

# ============================================================================
# Layout and netlists
# ============================================================================

$(VIEW_GDS): $(VIEW_BUILD)/7_2_gds.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NETLIST): $(VIEW_BUILD)/7_1_fill.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_PG): $(VIEW_BUILD)/7_1_fill.pg.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_BUILD)/7_1_fill.v $(VIEW_BUILD)/7_1_fill.pg.v $(VIEW_BUILD)/7_1_fill.def: $(VIEW_DB)

$(VIEW_LEF): $(VIEW_DB) $(VIEW_SCRIPT)
	$(call run_view,abstract,abstract)

# ============================================================================
# Parasitics and timing models
# ============================================================================

# The timing models read func.sdc and a copy of common.sdc without its
# set_driving_cell line. The copy must differ by exactly that line.
MODEL_SDC_DIR := $(VIEW_BUILD)/view_sdc
MODEL_SDC     := $(MODEL_SDC_DIR)/func.sdc

$(MODEL_SDC): $(call mode_sdc,func) constraints/common.sdc
	@mkdir -p $(@D)
	@cp $(call mode_sdc,func) $@
	@grep -v -E '^[[:space:]]*set_driving_cell' constraints/common.sdc > $(@D)/common.sdc
	@dropped=$$(diff constraints/common.sdc $(@D)/common.sdc | grep -c '^<' || true); \
	if [ "$$dropped" != 1 ] || grep -q set_driving_cell $(@D)/common.sdc; then \
	  echo "views: the model SDC dropped $$dropped lines of common.sdc, one expected"; rm -f $@; exit 1; \
	fi

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_DB) $(VIEW_SCRIPT) $(MODEL_SDC)
	$(call run_view,timing,timing_$*,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC))

# ============================================================================
# Constraints
# ============================================================================

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%$(SDC_SUFFIX).sdc constraints/common.sdc $(VIEW_DB) $(VIEW_SCRIPT) $(VIEWS_DIR)/$(DESIGN)_ss.spef
	$(call run_view,constraints,constraints_$*,VIEW_MODE=$* VIEW_SDC=$(call mode_sdc,$*) VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_ss.spef)

# ============================================================================
# Checks
# ============================================================================

VIEW_CHECK     = python3 scripts/check_views.py --def $(VIEW_BUILD)/7_1_fill.def --func-period $(func_period) \
                 --netlist $(VIEW_NETLIST) --lef $(VIEW_LEF) $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                 $(addprefix --spef ,$(VIEW_SPEFS)) $(addprefix --sdc ,$(VIEW_SDCS))

$(VIEWS_DIR)/check_views.txt: $(VIEW_FILES) $(VIEW_BUILD)/7_1_fill.def scripts/check_views.py $(call mode_sdc,func)
	@mkdir -p $(VIEW_BUILD)/logs
	@$(VIEW_CHECK) > $(VIEW_BUILD)/logs/check_views.log 2>&1 \
	  || { grep -E '^(FAIL|check_views)' $(VIEW_BUILD)/logs/check_views.log || tail -n 5 $(VIEW_BUILD)/logs/check_views.log; exit 1; }
	@grep -E '^(pass|FAIL|check_views)' $(VIEW_BUILD)/logs/check_views.log > $@
	@cat $@

# Each bad copy of a view must fail the check for its own cause
.PHONY: test-views
test-views: $(VIEW_FILES) $(VIEW_BUILD)/7_1_fill.def
	@bash tests/cases/check_views/run.sh $(VIEW_BUILD)/7_1_fill.def $(VIEWS_DIR) $(VIEW_BUILD)/checks/test_views $(func_period)

# ============================================================================
# Targets
# ============================================================================

.PHONY: views check-views
views:       $(VIEW_FILES) $(VIEWS_DIR)/check_views.txt
check-views: $(VIEWS_DIR)/check_views.txt

# ============================================================================
# Chip-level session
# ============================================================================

include flow/chip.mk
