# ----------------------------------------------------------------------------
# formal.mk - ring handshake proofs
# ----------------------------------------------------------------------------

FORMAL_BUILD := $(dir $(BUILD))formal
FORMAL_JOB   := formal/ring_cdc.sby
FORMAL_TOOLS := sby yosys yosys-abc yosys-smtbmc z3
FORMAL_JOBS  ?= 4
FORMAL_TASKS := handshake_pdr handshake_kind handshake_cover \
                config_resets_pdr status_resets_pdr \
                config_resets_cover status_resets_cover

# $(call formal_run,PREFIX,TASKS) runs the job's tasks into PREFIX_TASK and
# passes only if every task ends in PASS. A missing tool, an error, a time-out
# or an undecided proof fails.
define formal_run
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "proof: $$tool not found"; exit 1; }; \
	done
	@mkdir -p $(dir $1)
	@rm -rf $(addprefix $1_,$2)
	@echo "proof: $(FORMAL_JOB) -> $1_*"
	@sby -f -j $(FORMAL_JOBS) --prefix $1 $(FORMAL_JOB) $2 > $1.log 2>&1 || true
	@fail=0; \
	for task in $2; do \
	  status=$$(cut -d ' ' -f 1 $1_$$task/status 2> /dev/null || echo MISSING); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $1_$$task/logfile.txt 2> /dev/null | tail -n 1); \
	  printf 'proof: %-20s %-8s %5s s\n' $$task $$status "$${seconds:-?}"; \
	  [ "$$status" = PASS ] || fail=1; \
	done; \
	[ $$fail = 0 ] || { echo "proof: FAIL, see $1.log"; exit 1; }
	@echo "proof: PASS"
endef

# ============================================================================
# Proof
# ============================================================================

.PHONY: proof
proof:
	$(call formal_run,$(FORMAL_BUILD)/ring_cdc,$(FORMAL_TASKS))

