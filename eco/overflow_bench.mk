# ----------------------------------------------------------------------------
# overflow_bench.mk - release 1.3 vectors and simulator runs
# ----------------------------------------------------------------------------

OV_CASES := $(OV_SRC)/tests/generated
OV_SIM   := $(OV_BUILD)/sim

# ============================================================================
# Vectors of the patched model
# ============================================================================

# The patched generator writes every case into the copy, where the release
# 1.3 bench reads them. Only the overflow case may differ from the vectors in
# tests/cases, which releases 1.0 to 1.2 read.
$(OV_CASES): $(OV_SRC)/applied
	python3 $(OV_SRC)/model/test_model.py
	python3 $(OV_SRC)/model/gen_cases.py
	@for case in $(OV_SRC)/tests/cases/*/; do \
	  name=$$(basename $$case); \
	  [ $$name = overflow ] || diff -r -q tests/cases/$$name $$case \
	    || { echo "overflow-cases: $$name differs from tests/cases/$$name"; exit 1; }; \
	done
	@touch $@

.PHONY: overflow-cases
overflow-cases: $(OV_CASES)

# The patched sources come with the vectors that their bench reads
overflow-src: $(OV_CASES)

# ============================================================================
# Bench in the simulator
# ============================================================================

OV_SIM_RUNS ?= overflow errors tap

$(OV_SIM)/files.f: $(OV_SRC)/applied
	@mkdir -p $(@D)
	@printf '%s\n' $(OV_SRC)/tb/chives_dbf_tb.sv $(OV_RTL) $(SRAM_MODELS) $(CELL_MODELS) > $@

define overflow_sim_run
	$(call run_bench,chives_dbf_tb,$(OV_SIM)/files.f,+test=$1,$(OV_SIM)/$1.log,BENCH)

endef

.PHONY: overflow-bench-sim
overflow-bench-sim: $(OV_SIM)/files.f $(OV_CASES)
	$(foreach run,$(OV_SIM_RUNS),$(call overflow_sim_run,$(run)))
	@echo "overflow-bench-sim: PASS, $(words $(OV_SIM_RUNS)) runs"

# Step memory reads with the patched count of k, the overflow run included
.PHONY: overflow-step-reads
overflow-step-reads: $(OV_CASES)
	$(MAKE) --no-print-directory step-reads $(OV_CHECK_VARS)
