# ----------------------------------------------------------------------------
# power.mk - power of a stage on the workload, and its classes
# ----------------------------------------------------------------------------
# The stage's netlist runs the bench's workload in the simulator, which
# writes the activity of every net over the sign-off configuration's power
# window, the span in which every lane is busy; the router reads it with
# the stage's wires at the typical corner (flow/chives_dbf/report_power.tcl),
# and scripts/power_breakdown.py splits the instance powers into classes
# that add up. make lp-power-STAGE runs all of it on release 4.0's build.
# Clocks are ideal before the tree, so clock measures are judged from
# 5_2_cts on; routed stages read extracted wires.

POWER_DIR     := $(BUILD)/power
POWER_LIMITS  ?= signoff/$(LP_NAME).limits.toml
POWER_CONFIG  ?= signoff/$(LP_NAME).toml
POWER_RUN     := +test=workload +period_ns=0.941

# The window as FROM_PS TO_PS LENGTH_NS. The bench runs under the span
# top of scripts/workload_span.py, whose span line must give the window's
# edges, once with the activity from the window's start and once from its
# end; the difference of the two is the window's activity.
power_window = $(shell python3 scripts/workload_span.py window --config $(POWER_CONFIG) || echo FAIL)
POWER_TOP    := workload_span_top
POWER_SCOPE  := workload_span_top.tb.dut
POWER_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_LEFS     = $(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS))

# The SRAM figures of the limits' [power] table, as MASTER=MW
power_macro_mw = $(shell python3 -c 'import tomllib, sys; \
  print(" ".join(f"{k}={v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(POWER_LIMITS))

# The netlist and activity of a stage are kept for the next reports
.PRECIOUS: $(POWER_DIR)/%.v $(POWER_DIR)/%.saif $(POWER_DIR)/%_activity.txt $(POWER_DIR)/%_instances.tsv \
  $(POWER_DIR)/%_end.saif

power_flags = $(if $(filter 5_% 6_% 7_%,$1),POWER_PROPAGATED=1) POWER_WIRES=$(if $(filter 6_2% 6_3% 6_4% 6_5% 7_%,$1),extracted,placement)

$(POWER_DIR)/%.v: $(BUILD)/%.odb flow/chives_dbf/netlist.tcl scripts/sim_netlist.py
	@mkdir -p $(POWER_DIR)
	@NETLIST_DB=$< NETLIST_OUT=$@.written taskset -c $(FLOW_CPUS) $(PNR) flow/chives_dbf/netlist.tcl \
	  > $(POWER_DIR)/$*_netlist.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*_netlist.log; exit 1; }
	@python3 scripts/sim_netlist.py $(DESIGN) $@.written $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.v $(LP_BENCH) $(SRAM_MODELS) $(POWER_CONFIG) scripts/workload_span.py
	@test "$(word 1,$(power_window))" != FAIL || { echo "power: $(POWER_CONFIG) has no window"; exit 1; }
	@python3 scripts/workload_span.py wrapper --top chives_dbf_tb --out $(POWER_DIR)/span_top.sv
	@printf '%s\n' $(firstword $(RTL)) $(LP_BENCH) $< $(SRAM_MODELS) $(CELL_MODELS) $(POWER_DIR)/span_top.sv \
	  > $(POWER_DIR)/$*.f
	@echo "power: workload on the netlist of $*, activity from $(word 1,$(power_window)) ps and from $(word 2,$(power_window)) ps"
	@$(call simulate_activity_from,$(POWER_TOP),$(POWER_DIR)/$*.f,$(POWER_RUN),$@.new,$(POWER_SCOPE),$(word 1,$(power_window))) \
	  > $(POWER_DIR)/$*_sim.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*_sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*_sim.log || { echo "power: the workload failed on $*"; exit 1; }
	@python3 scripts/workload_span.py check --log $(POWER_DIR)/$*_sim.log --config $(POWER_CONFIG)
	@$(call simulate_activity_from,$(POWER_TOP),$(POWER_DIR)/$*.f,$(POWER_RUN),$(POWER_DIR)/$*_end.saif.new,$(POWER_SCOPE),$(word 2,$(power_window))) \
	  > $(POWER_DIR)/$*_sim_end.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*_sim_end.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/$*_sim_end.log || { echo "power: the workload failed on $*"; exit 1; }
	@mv -f $(POWER_DIR)/$*_end.saif.new $(POWER_DIR)/$*_end.saif
	@mv -f $@.new $@

$(POWER_DIR)/%_activity.txt: $(POWER_DIR)/%.saif scripts/saif_activity.py
	@python3 scripts/saif_activity.py $< $(subst .,/,$(POWER_SCOPE)) $@ --minus $(POWER_DIR)/$*_end.saif \
	  --span-ns $(word 3,$(power_window))

$(POWER_DIR)/%_instances.tsv: $(POWER_DIR)/%_activity.txt $(BUILD)/%.odb $(FLOW_DIR)/report_power.tcl $(FLOW_LIB)
	@POWER_STAGE=$* POWER_ACTIVITY=$< POWER_OUT=$(POWER_DIR)/$* $(call power_flags,$*) \
	  taskset -c $(FLOW_CPUS) $(PNR) $(FLOW_DIR)/report_power.tcl > $(POWER_DIR)/$*_power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*_power.log; exit 1; }

$(POWER_DIR)/%_classes.tsv: $(POWER_DIR)/%_instances.tsv $(POWER_DIR)/%_activity.txt $(BUILD)/%.odb scripts/power_breakdown.py
	@python3 scripts/power_breakdown.py --instances $< --def $(BUILD)/$*.def --activity $(POWER_DIR)/$*_activity.txt \
	  --lef $(POWER_LEFS) --liberty $(POWER_SEQ_LIBS) --macro-mw $(call power_macro_mw) --output $@

# make lp-power-STAGE: the classes of release 4.0's stage
.PHONY: lp-power-%
lp-power-%: lp-src $(LP_POWER_VCD)
	+$(call lp_make,$(LP_BUILD)/power/$*_classes.tsv)

# The classes of a whole sign-off run's power folder on the layout that it
# read: make lp-breakdown LP_BREAKDOWN_RUN=build/signoff/NAME
LP_BREAKDOWN_RUN ?= $(LP_SIGNOFF_OUT)
LP_BREAKDOWN_DEF ?= $(LP_BUILD)/7_1_fill.def

.PHONY: lp-breakdown
lp-breakdown:
	@python3 scripts/power_breakdown.py --instances $(LP_BREAKDOWN_RUN)/power/instances.tsv --def $(LP_BREAKDOWN_DEF) \
	  --activity $(LP_BREAKDOWN_RUN)/activity/activity.tcl --lef $(POWER_LEFS) --liberty $(POWER_SEQ_LIBS) \
	  --macro-mw $(call power_macro_mw) --output $(LP_BREAKDOWN_RUN)/power_classes.tsv \
	  --cells $(LP_BREAKDOWN_RUN)/power_cells.tsv

# Bad copies of a sign-off run's inputs (a register of no unit, a row that
# the DEF lacks, a register without clock activity, a cut row) must each
# fail the breakdown, and the good inputs must pass
.PHONY: test-lp-breakdown
test-lp-breakdown:
	@bash tests/cases/power_breakdown/run.sh $(LP_BREAKDOWN_RUN)/power/instances.tsv $(LP_BREAKDOWN_DEF) \
	  $(LP_BREAKDOWN_RUN)/activity/activity.tcl $(LP_BUILD)/checks/test_breakdown -- --lef $(POWER_LEFS) \
	  --liberty $(POWER_SEQ_LIBS) --macro-mw $(call power_macro_mw)

# The net activity reader on a small file and its bad copies
.PHONY: test-lp-saif
test-lp-saif:
	@bash tests/cases/saif_activity/run.sh $(LP_BUILD)/checks/test_saif

# The VCD window cutter of the busy-span placement trial
# (runs/power_window.rst, section 4) on a small file and its bad inputs
.PHONY: test-vcd-window
test-vcd-window:
	@bash tests/cases/vcd_window/run.sh $(LP_BUILD)/checks/test_vcd_window
