# ----------------------------------------------------------------------------
# tools.mk - command lines of the four design tools
# ----------------------------------------------------------------------------
# The top Makefile holds the stages and their inputs, this file the commands
# that run them. Nothing outside tools/ names a tool.

# ============================================================================
# Versions
# ============================================================================

SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -n 1)
PNR_VERSION   = $(shell laypnr --version 2>&1 | head -n 1)
SIM_VERSION   = $(shell poppy --version 2>&1 | head -n 1)
EQUIV_VERSION = $(shell eqcheck --version 2>&1 | head -n 1)
EQUIV_JOB     = tools/eqcheck.yaml

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)

# ============================================================================
# Place and route
# ============================================================================

# Used by the flow as $(PNR) SCRIPT
PNR_THREADS ?= 8
PNR          = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# ============================================================================
# Simulation
# ============================================================================

SIM = poppy sim

# The project's own simulations run in four states on one pinned core.
# Cell timing is off because the kit's cell models carry zero delays.
SIM_CPUS ?= 5

# $(call simulate,TOP,FILE_LISTS,PLUSARGS)
simulate = taskset -c $(SIM_CPUS) $(SIM) -nospecify --threads 1 --top $1 $(addprefix -f ,$2) $3

# $(call simulate_activity,TOP,FILE_LISTS,PLUSARGS,SAIF,SCOPE) is the same
# run, which also writes the switching activity of every net below SCOPE
# over the whole run as SAIF
simulate_activity = $(call simulate,$1,$2,$3) --activity $4 --activity-scope $5

# $(call simulate_activity_from,TOP,FILE_LISTS,PLUSARGS,SAIF,SCOPE,FROM_PS)
# writes it from time FROM_PS to the end of the run; the benches' time
# precision is 1 ps, so a tick is a picosecond
simulate_activity_from = $(call simulate_activity,$1,$2,$3,$4,$5) --activity-from $6

# $(call simulate_vcd,TOP,FILE_LISTS,PLUSARGS,VCD) is the same run, which
# dumps every signal of the design as VCD
simulate_vcd = $(call simulate,$1,$2,$3) -vcd $4

# ============================================================================
# Synthesis
# ============================================================================

# Synthesis and equivalence run on their own cores, apart from the layout's
SYNTH_CPUS    ?= 0-3
SYNTH_THREADS ?= 4

# Clock gates inferred from register enables: the gate cell, the fewest
# bits of a set, the registers gated (all where empty) and those left out;
# none where the cell is empty
SYNTH_CLOCK_GATE           ?=
SYNTH_CLOCK_GATE_MIN_BITS  ?= 4
SYNTH_CLOCK_GATE_REGISTERS ?=
SYNTH_CLOCK_GATE_EXCEPT    ?=
SYNTH_GATING                = $(if $(SYNTH_CLOCK_GATE),$(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) $(SYNTH_CLOCK_GATE_REGISTERS) / $(SYNTH_CLOCK_GATE_EXCEPT))

# $(call run_synthesis,OUTPUT_DIR)
define run_synthesis
	@echo "synthesis: $(DESIGN) -> $1/synth.v"
	@SYNTH_TOP='$(DESIGN)' \
	SYNTH_RTL='$(RTL)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_RC='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
	SYNTH_CLOCK_GATE_MIN_BITS='$(SYNTH_CLOCK_GATE_MIN_BITS)' \
	SYNTH_CLOCK_GATE_EXCEPT='$(SYNTH_CLOCK_GATE_EXCEPT)' \
	SYNTH_CLOCK_GATE_REGISTERS='$(SYNTH_CLOCK_GATE_REGISTERS)' \
	SYNTH_POWER='$(SYNTH_POWER)' SYNTH_ACTIVITY='$(SYNTH_ACTIVITY)' SYNTH_ACTIVITY_SCOPE='$(SYNTH_ACTIVITY_SCOPE)' \
	SYNTH_OUT='$1' \
	taskset -c $(SYNTH_CPUS) gatesyn --no-guess --allow GUESS-109 tools/synth.tcl > $1/synth.log 2>&1 \
	  || { tail -n 30 $1/synth.log; exit 1; }
endef

# ============================================================================
# Equivalence
# ============================================================================

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $1))

# $(call run_equivalence,NETLIST,HINTS_DIR,WORK_DIR)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved work folder with its inputs in in/ below it.
define run_equivalence
	@echo "equivalence: $(DESIGN) RTL against $1"
	@rm -rf $3/in && mkdir -p $3/in
	@taskset -c $(SYNTH_CPUS) gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out -o $3/in/ref.v $(RTL) > $3/ref.log 2>&1 \
	  || { tail -n 30 $3/ref.log; exit 1; }
	@python3 tools/drop_outputs.py $1 $3/in/net.v scan_out
	@cp -r $2 $3/in/hints
	@sed -e 's|@TOP@|$(DESIGN)|g' \
	    -e 's|@LIBS@|$(call yaml_list,$(EQUIV_LIBS))|' \
	    tools/eqcheck.yaml > $3/job.yaml
	@cd $$(realpath $3) && taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 40 eqcheck.out; exit 1; }
	@tail -n 5 $3/eqcheck.out
endef

# $(call run_changed_points,CHANGED,RELEASE,WORK_DIR) finds what a change
# does to the release netlist, with scan_en at 0. The first run pairs the
# registers and lists those that only the changed netlist has. The second
# cuts those to inputs and lists every other point that differs.
define run_changed_points
	@echo "equivalence: changed points of $1 against $2"
	@rm -rf $3 && mkdir -p $3/pairs/in $3/points/in
	@python3 tools/drop_outputs.py $1 $3/pairs/in/changed.v scan_out
	@python3 tools/drop_outputs.py $2 $3/pairs/in/release.v scan_out
	@for run in pairs points; do \
	  sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@LIBS@|$(call yaml_list,$(EQUIV_LIBS))|' \
	      -e "s|@GOLDEN@|$$( [ $$run = pairs ] && echo changed.v || echo changed_cut.v )|" \
	      -e "s|@CANDIDATE@|$$( [ $$run = pairs ] && echo release.v || echo release_cut.v )|" \
	      tools/eqcheck_changes.yaml > $3/$$run/job.yaml; \
	done
	@status=0; cd $$(realpath $3/pairs) && { taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	  && python3 $(CURDIR)/tools/eqcheck_points.py unmatched report.json $$status ../new_registers.txt
	@python3 eco/cut_registers.py $3/pairs/in/changed.v $3/points/in/changed_cut.v \
	  $3/pairs/in/release.v $3/points/in/release_cut.v $3/new_registers.txt
	@status=0; cd $$(realpath $3/points) && { taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } \
	  && python3 $(CURDIR)/tools/eqcheck_points.py differences report.json $$status ../changed_points.txt
endef

# Unit equivalence of an RTL change, in three proofs for each set of the
# unit's parameters (NAME=VALUE): the release's RTL of the unit and the
# changed RTL are each synthesized at UNIT_PERIOD_PS by tools/unit_synth.tcl
# (registers kept by name and polarity; in the changed unit, the enables
# of SYNTH_CLOCK_GATE_REGISTERS become gates of SYNTH_CLOCK_GATE) and each
# proved equal to its RTL with the synthesis hints, as the top's job does;
# then the two netlists are proved equal register by register, a clock
# gate standing for the enable of its flip-flops. Only exit 0 passes.
UNIT_PERIOD_PS ?= 941

# The files of a unit proof, the proof's verdict when the units differ, and
# the log of the register by register step in a work folder
UNIT_EQUIV_FILES   := tools/unit_synth.tcl tools/eqcheck_units.yaml tools/eqcheck.yaml
UNIT_DIFFERS       := NOT-EQUIVALENT
unit_pairs_log      = $1/eqcheck.out

# $(call synthesize_unit,TOP,PARAMETERS,SOURCES,GATE,GATED_REGISTERS,DIR)
define synthesize_unit
	@rm -rf $6 && mkdir -p $6/in
	@UNIT_TOP='$1' UNIT_PARAMETERS='$2' UNIT_RTL='$3' UNIT_OUT='$6/in/net.v' UNIT_STAGES='$6/in/hints' \
	UNIT_PERIOD_PS='$(UNIT_PERIOD_PS)' UNIT_CLOCK_GATE='$4' UNIT_CLOCK_GATE_REGISTERS='$5' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	  taskset -c $(SYNTH_CPUS) gatesyn --no-guess --allow GUESS-109 tools/unit_synth.tcl > $6/synth.log 2>&1 \
	  || { tail -n 20 $6/synth.log; exit 1; }
	@taskset -c $(SYNTH_CPUS) gatesyn ref --top $1 $(addprefix -G ,$2) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $6/in/ref.v $3 > $6/ref.log 2>&1 || { tail -n 20 $6/ref.log; exit 1; }
	@sed -e 's|@TOP@|$1|g' -e 's|@LIBS@|$(call yaml_list,$(EQUIV_LIBS))|' \
	    -e "s|^clock: .*|clock: ['clk']|" tools/eqcheck.yaml > $6/job.yaml
	@cd $$(realpath $6) && taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck.out; exit 1; }
	@echo "equivalence: $1 $2 RTL against its netlist: $$(grep -o 'Verdict: [A-Z-]*' $6/eqcheck.out)"
endef

# $(call prove_unit_pairs,TOP,GOLDEN_DIR,REVISED_DIR,WORK_DIR)
define prove_unit_pairs
	@rm -rf $4 && mkdir -p $4/in
	@cp $2/in/net.v $4/in/golden.v
	@cp $3/in/net.v $4/in/revised.v
	@sed -e 's|@TOP@|$1|g' -e 's|@LIBS@|$(call yaml_list,$(EQUIV_LIBS))|' tools/eqcheck_units.yaml > $4/job.yaml
	@cd $$(realpath $4) && taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 3 eqcheck.out; exit 1; }
	@echo "equivalence: $1 register by register: $$(grep -o 'Verdict: .*' $4/eqcheck.out | cut -c1-160)"
endef

# $(call synthesize_module,TOP,SOURCES,NETLIST) maps a small module with no
# clock for area, with the flow's cells
define synthesize_module
	@mkdir -p $(dir $3)
	@taskset -c $(SYNTH_CPUS) gatesyn --top $1 $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(foreach pattern,$(DONT_USE),--dont-use '$(pattern)') --threads 1 -o $3 $2 > $3.log 2>&1 \
	  || { tail -n 20 $3.log; exit 1; }
endef
