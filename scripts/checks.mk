# ----------------------------------------------------------------------------
# checks.mk - own checks of the final netlist and layout
# ----------------------------------------------------------------------------
# Included by the top Makefile after the layout stages. The checks read the
# files that the flow leaves and never build them, so a missing file stops a
# check instead of starting a layout run.

FINAL_NETLIST  ?= $(BUILD)/7_1_fill.v
FINAL_DB       ?= $(BUILD)/7_1_fill.odb
SCAN_REPORT    ?= $(BUILD)/reports/scan_chains.txt
BUMPS_TOML     ?= signoff/$(DESIGN).bumps.toml
TARGET_SDCS    ?= $(sort constraints/common.sdc $(foreach mode,flow func mbist shift,$(call mode_sdc,$(mode))))
CHECKS_DIR     ?= $(BUILD)/checks
CHECK_SECONDS  ?= 900
RESET_PLUSARGS ?=
# The grade's core period for the step read runs, whose bench defaults to
# 941 ps
CHECK_PERIOD_ARGS ?=
CHECK_CPUS     ?= $(SIM_CPUS)
CHECK_RTL      ?= $(RTL)
CHECK_BENCH    ?= tb/chives_dbf_tb.sv
SCAN_BENCH     ?= tb/scan_shift_tb.sv
RESET_BENCH    ?= tb/reset_known_tb.sv

# The specification's 52% utilization at RTL freeze, to the whole percent
CHECK_UTILIZATION_BAND ?= 51.5 52.5
export CHECK_UTILIZATION_BAND

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SEQ_MODEL      := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS    := $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v \
                  $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                  $(SEQ_MODEL) \
                  $(CELL_MODEL_DIR)/empty.v
SRAM_MODELS    := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv

# ============================================================================
# Bench runner
# ============================================================================

# $(call run_bench,TOP,FILE_LISTS,PLUSARGS,LOG,WORD)
# A run passes only when the simulator ends cleanly, the bench printed
# "WORD PASS" and no line holds "WORD FAIL". A time-out is a failure.
define run_bench
	@status=0; \
	timeout $(CHECK_SECONDS) $(call simulate,$1,$2,$3) > $4 2>&1 || status=$$?; \
	grep -E '^($5|$(shell echo $5 | tr A-Z a-z))[ :]' $4 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^$5 PASS' $4 || grep -q '$5 FAIL' $4; then \
	  echo "$1: FAIL (exit $$status, log $4)"; exit 1; \
	fi
endef

# The kit's models exist for RVT cells only, so the simulated copy of the
# netlist names the RVT twin of every cell
$(CHECKS_DIR)/netlist.v: $(FINAL_NETLIST) scripts/sim_netlist.py
	@mkdir -p $(@D)
	@python3 scripts/sim_netlist.py $(DESIGN) $< $@

# ============================================================================
# Scan shift
# ============================================================================

SCAN_DIR := $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift
scan-shift: $(CHECKS_DIR)/netlist.v $(SCAN_REPORT) $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_lengths.py $(SCAN_REPORT) $(SCAN_DIR)/lengths.f
	@printf '%s\n' $(SCAN_BENCH) $(CHECKS_DIR)/netlist.v $(SRAM_MODELS) $(CELL_MODELS) > $(SCAN_DIR)/files.f
	$(call run_bench,scan_shift_tb,$(SCAN_DIR)/files.f $(SCAN_DIR)/lengths.f,,$(SCAN_DIR)/shift.log,SCAN)

# A chain cut in the middle, a report one flop off, and a report line that
# is not understood must each fail
CHECKS_TOP     := $(firstword $(MAKEFILE_LIST))

SCAN_TEST_DIR := $(CHECKS_DIR)/test_scan_shift

.PHONY: test-scan-shift
test-scan-shift: $(FINAL_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_TEST_DIR)
	@python3 tests/cases/scan_shift/cut_chain.py $(FINAL_NETLIST) $(SCAN_TEST_DIR)/cut.v 4000
	@bash scripts/expect_fail.sh cut_chain 'SCAN FAIL chain' $(SCAN_TEST_DIR)/cut/scan_shift/shift.log \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) scan-shift FINAL_NETLIST=$(SCAN_TEST_DIR)/cut.v CHECKS_DIR=$(SCAN_TEST_DIR)/cut
	@awk '$$1 == 3 { $$3 += 1 } { print }' $(SCAN_REPORT) > $(SCAN_TEST_DIR)/long_report.txt
	@bash scripts/expect_fail.sh long_report 'SCAN FAIL chain 3: [0-9]* flops, the scan report gives' \
	  $(SCAN_TEST_DIR)/long/scan_shift/shift.log \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) scan-shift SCAN_REPORT=$(SCAN_TEST_DIR)/long_report.txt CHECKS_DIR=$(SCAN_TEST_DIR)/long
	@{ cat $(SCAN_REPORT); echo '9      tap_tck   57'; } > $(SCAN_TEST_DIR)/extra_report.txt
	@bash scripts/expect_fail.sh extra_report 'chain 9 unexpected' $(SCAN_TEST_DIR)/extra.out \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) scan-shift SCAN_REPORT=$(SCAN_TEST_DIR)/extra_report.txt CHECKS_DIR=$(SCAN_TEST_DIR)/extra

# ============================================================================
# Known control outputs after reset
# ============================================================================

RESET_DIR := $(CHECKS_DIR)/reset_known

$(RESET_DIR)/rtl.f: $(CHECK_RTL) $(SRAM_MODELS) $(RESET_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(RESET_BENCH) $(CHECK_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $@

$(RESET_DIR)/netlist.f: $(CHECKS_DIR)/netlist.v $(SRAM_MODELS) $(RESET_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(RESET_BENCH) $(CHECKS_DIR)/netlist.v $(SRAM_MODELS) $(CELL_MODELS) > $@

.PHONY: reset-known reset-known-rtl reset-known-netlist
reset-known: reset-known-rtl reset-known-netlist

reset-known-rtl: $(RESET_DIR)/rtl.f
	$(call run_bench,reset_known_tb,$<,$(RESET_PLUSARGS),$(RESET_DIR)/rtl.log,RESET)

reset-known-netlist: $(RESET_DIR)/netlist.f
	$(call run_bench,reset_known_tb,$<,$(RESET_PLUSARGS),$(RESET_DIR)/netlist.log,RESET)

# An input left unknown on the RTL, and the TAP reset left out on the
# netlist, must each fail on the output behind it
RESET_TEST_DIR := $(CHECKS_DIR)/test_reset_known

.PHONY: test-reset-known
test-reset-known: $(FINAL_NETLIST)
	@bash scripts/expect_fail.sh input_unknown 'RESET FAIL ring_out_valid' $(RESET_TEST_DIR)/input/reset_known/rtl.log \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) reset-known-rtl RESET_PLUSARGS=+leave_x=ring_in_valid CHECKS_DIR=$(RESET_TEST_DIR)/input
	@bash scripts/expect_fail.sh tap_reset_left_out 'RESET FAIL tap_tdo_en' $(RESET_TEST_DIR)/tap/reset_known/netlist.log \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) reset-known-netlist RESET_PLUSARGS=+skip_reset=tap CHECKS_DIR=$(RESET_TEST_DIR)/tap

# ============================================================================
# Targets read from the layout
# ============================================================================

.PHONY: check-targets
check-targets test-check-targets: PNR_THREADS = 1

check-targets: scripts/check_targets.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	CHECK_DB=$(FINAL_DB) CHECK_BUMPS=$(BUMPS_TOML) CHECK_SDCS='$(TARGET_SDCS)' \
	  timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) $(PNR) scripts/check_targets.tcl \
	  > $(CHECKS_DIR)/check_targets.log 2>&1 || status=$$?; \
	grep -E '^(pass|info|FAIL|check_targets)' $(CHECKS_DIR)/check_targets.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^check_targets: PASS' $(CHECKS_DIR)/check_targets.log; then \
	  echo "check-targets: FAIL (exit $$status, log $(CHECKS_DIR)/check_targets.log)"; exit 1; \
	fi

# A layout off the 2:1 grid, one with SLVT cells only, one with a tenth of
# its cells gone, wrong bump files, an SDC with a clock-path slew limit and
# a missing database must each fail
.PHONY: test-check-targets
test-check-targets:
	@bash tests/cases/check_targets/run.sh "timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) $(PNR)" \
	  $(FINAL_DB) $(BUMPS_TOML) '$(TARGET_SDCS)' $(CHECKS_DIR)/test_check_targets

# ============================================================================
# Step memory reads
# ============================================================================

# The top-level testbench runs inside tb/step_reads_tb.sv, which counts the
# reads at each lane's step memory pins. Runs with BIST or a core reset in
# mid-traffic are left out, because their March reads and cut subcarriers
# are not judged. A change that patches the count of k names its patched
# copy in STEP_TOP.
STEP_DIR     := $(CHECKS_DIR)/step_reads
STEP_TOP     ?= tb/step_reads_tb.sv
STEP_RTL     ?= $(CHECK_RTL)
STEP_SECONDS ?= 120
STEP_RUNS    := workload sets stall errors
STEP_ARGS_stall := +seed=1

$(STEP_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(STEP_TOP) $(CHECK_BENCH) $(STEP_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $@
	@for file in $$(cat $@); do \
	  [ -f $$file ] || { echo "step-reads: FAIL, $$file is missing"; exit 1; }; \
	done

# Each run must end cleanly with the bench's and the count's PASS lines
define run_step_reads
	@status=0; log=$(STEP_DIR)/$1.log; \
	timeout $(STEP_SECONDS) $(call simulate,step_reads_tb,$(STEP_DIR)/files.f,+test=$1 $(STEP_ARGS_$1) $(CHECK_PERIOD_ARGS)) > $$log 2>&1 || status=$$?; \
	grep -E '^(STEPS|steps:|BENCH)' $$log | sed 's/^/$1: /' || true; \
	if [ $$status -ne 0 ] || ! grep -q '^STEPS PASS' $$log || grep -q 'STEPS FAIL' $$log \
	   || ! grep -q '^BENCH PASS' $$log; then \
	  echo "step-reads $1: FAIL (exit $$status, log $$log)"; exit 1; \
	fi

endef

.PHONY: step-reads
step-reads: $(STEP_DIR)/files.f
	$(foreach run,$(STEP_RUNS),$(call run_step_reads,$(run)))
	@echo "step-reads: PASS, $(words $(STEP_RUNS)) runs"

# Lane 1 reading its step memory also at k mod 64 = 63 must fail on the
# count. The copy drops the RTL's step read assertion, as the mutant check
# of the sign-off does, so that the count alone decides.
STEP_TEST_DIR := $(CHECKS_DIR)/test_step_reads
STEP_MUTANT   := $(STEP_TEST_DIR)/rot_lane.sv

.PHONY: test-step-reads
test-step-reads:
	@mkdir -p $(STEP_TEST_DIR)
	@sed -e 's/^\(  assign step_read = seq_active & \)~seq_last\( & pair_busy;\)$$/\1(~seq_last | (LANE == 1))\2/' \
	     -e '/^      assert (!(step_read && step_we));$$/d' $(filter %/rot_lane.sv,$(CHECK_RTL)) > $(STEP_MUTANT)
	@grep -q '(~seq_last | (LANE == 1))' $(STEP_MUTANT) && ! grep -q 'assert' $(STEP_MUTANT) \
	  || { echo "test-step-reads: FAIL, the mutation did not apply to rtl/rot_lane.sv"; exit 1; }
	@bash scripts/expect_fail.sh lane1_reads_at_63 'STEPS FAIL lane 1: [0-9]* step reads, the slot table gives' \
	  $(STEP_TEST_DIR)/mutant/step_reads/workload.log \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) step-reads CHECKS_DIR=$(STEP_TEST_DIR)/mutant \
	  STEP_RTL='$(patsubst %/rot_lane.sv,$(STEP_MUTANT),$(CHECK_RTL))'

# ============================================================================
# Clock-pin slew
# ============================================================================

# The worst slew at every flop, SRAM and clock gate clock pin, in each mode
# at each corner, one session each, against the sign-off's 60 ps
SLEW_CORNERS  := ss tt ff
SLEW_MODES    := func mbist shift
SLEW_LIMIT_PS ?= 60
SLEW_DIR      := $(CHECKS_DIR)/clock_pin_slew

# $(call run_slew,CORNER,MODE,LIMIT,DIR)
define run_slew
	@mkdir -p $4
	@status=0; \
	CHECK_DB=$(FINAL_DB) CHECK_CORNER=$1 CHECK_MODE=$2 CHECK_SDC=$(call mode_sdc,$2) CHECK_SLEW_LIMIT_PS=$3 \
	  timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) $(PNR) scripts/clock_pin_slew.tcl > $4/$1_$2.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL)' $4/$1_$2.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^clock_pin_slew: PASS' $4/$1_$2.log; then \
	  echo "clock-pin-slew $1 $2: FAIL (exit $$status, log $4/$1_$2.log)"; exit 1; \
	fi

endef

.PHONY: clock-pin-slew test-clock-pin-slew
clock-pin-slew test-clock-pin-slew: PNR_THREADS = 1

clock-pin-slew: scripts/clock_pin_slew.tcl
	$(foreach corner,$(SLEW_CORNERS),$(foreach mode,$(SLEW_MODES),$(call run_slew,$(corner),$(mode),$(SLEW_LIMIT_PS),$(SLEW_DIR))))
	@echo "clock-pin-slew: PASS, $(words $(SLEW_CORNERS)) corners and $(words $(SLEW_MODES)) modes"

# A 20 ps limit, which most clock pins exceed, must fail
test-clock-pin-slew: scripts/clock_pin_slew.tcl
	@bash scripts/expect_fail.sh slew_limit_20 'FAIL ss func: worst .* clock pins over 20 ps' \
	  $(SLEW_DIR)/test/ss_func.log \
	  $(MAKE) --no-print-directory -f $(CHECKS_TOP) clock-pin-slew SLEW_CORNERS=ss SLEW_MODES=func \
	  SLEW_LIMIT_PS=20 SLEW_DIR=$(SLEW_DIR)/test

# ============================================================================
# Seeded DRC draws
# ============================================================================

# $(call drc_draws,NAME,SEEDS,CPUS) runs the sign-off's DRC alone for each
# seed that has no report yet, four cores each, into build/signoff/NAME-drc-SEED
define drc_draws
	@for seed in $2; do \
	  [ -f build/signoff/$1-drc-$$seed/report.json ] && continue; \
	  taskset -c $3 signoff run signoff/$1.toml -j 4 --only drc --seed $$seed \
	    --out build/signoff/$1-drc-$$seed || exit 1; \
	done
endef

# $(call drc_windows,NAME,DEF,DEFAULT,SEEDS) counts the windows with cells
# that the default draw in DEFAULT and the seeded draws check together
define drc_windows
	$(PYTHON_GDS) scripts/drc_windows.py --def $2 $(addprefix --lef ,$(GDS_LEFS)) \
	  default=$3 $(foreach seed,$4,$(seed)=build/signoff/$1-drc-$(seed))
endef

# ============================================================================
# All own checks
# ============================================================================

.PHONY: own-checks test-own-checks
own-checks: scan-shift reset-known check-targets step-reads
test-own-checks: test-scan-shift test-reset-known test-check-targets test-step-reads
