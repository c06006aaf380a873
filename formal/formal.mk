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

# $(call formal_tools,TARGET) stops TARGET when a tool of the job is missing
define formal_tools
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$1: $$tool not found"; exit 1; }; \
	done
endef

# $(call formal_run,PREFIX,TASKS) runs the job's tasks into PREFIX_TASK and
# passes only if every task ends in PASS. A missing tool, an error, a time-out
# or an undecided proof fails.
define formal_run
	$(call formal_tools,proof)
	@mkdir -p $(dir $1)
	@rm -rf $(addprefix $1_,$2)
	@echo "proof: $(FORMAL_JOB) -> $1_*"
	@sby -f -j $(FORMAL_JOBS) --prefix $1 $(FORMAL_JOB) $2 > $1.log 2>&1 || true
	@fail=0; \
	for task in $2; do \
	  status=$$(cut -d ' ' -f 1 $1_$$task/status 2> /dev/null || echo MISSING); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $1_$$task/logfile.txt 2> /dev/null | tail -n 1 || true); \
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

# ============================================================================
# Bad inputs
# ============================================================================

# Each break is a sed edit of a copy of ring_cdc.sv, run with the unchanged
# job on the task named after it. The test passes only if every copy changed
# and every run ends in FAIL with a counterexample trace.
FORMAL_BREAKS := capture_stuck held_enable_stuck request_unsynced \
                 acknowledge_unsynced first_counted echo_counted

break_capture_stuck        := s/assign capture = request_sync ^ acknowledge;/assign capture = 1'b1;/
break_held_enable_stuck    := s/^    if (send_launch) begin$$/    if (1'b1) begin/
break_request_unsynced     := s/assign capture = request_sync ^ acknowledge;/assign capture = request ^ acknowledge;/
break_acknowledge_unsynced := s/(acknowledge_sync == request)/(acknowledge == request)/
break_first_counted        := s/loaded \& ~first \&/loaded \&/
break_echo_counted         := s/ \& (received_request == acknowledge);/;/

task_capture_stuck        := handshake_pdr
task_held_enable_stuck    := handshake_pdr
task_request_unsynced     := handshake_pdr
task_acknowledge_unsynced := handshake_pdr
task_first_counted        := handshake_pdr
task_echo_counted         := config_resets_pdr

# $(call formal_break,NAME)
define formal_break
	@rm -rf $(FORMAL_BUILD)/test/$1
	@mkdir -p $(FORMAL_BUILD)/test/$1/rtl $(FORMAL_BUILD)/test/$1/formal
	@cp rtl/sync_2ff.sv $(FORMAL_BUILD)/test/$1/rtl/
	@sed -e "$(break_$1)" rtl/ring_cdc.sv > $(FORMAL_BUILD)/test/$1/rtl/ring_cdc.sv
	@! cmp -s rtl/ring_cdc.sv $(FORMAL_BUILD)/test/$1/rtl/ring_cdc.sv || { echo "test-proof: $1 left the copy unchanged"; exit 1; }
	@cp $(FORMAL_JOB) formal/ring_cdc_props.sv formal/ring_cdc_reset_props.sv formal/ring_cdc_bind.sv $(FORMAL_BUILD)/test/$1/formal/
	@cd $(FORMAL_BUILD)/test/$1 && { sby -f -j $(FORMAL_JOBS) --prefix run $(FORMAL_JOB) $(task_$1) > run.log 2>&1 || true; }
	@status=$$(cut -d ' ' -f 1 $(FORMAL_BUILD)/test/$1/run_$(task_$1)/status 2> /dev/null || echo MISSING); \
	trace=$$(ls $(FORMAL_BUILD)/test/$1/run_$(task_$1)/engine_0/trace*.vcd 2> /dev/null | head -n 1 || true); \
	printf 'test-proof: %-22s %-18s %-8s %s\n' $1 $(task_$1) $$status "$${trace:-no trace}"; \
	[ "$$status" = FAIL ] && [ -n "$$trace" ] || { echo "test-proof: $1 was not caught"; exit 1; }

endef

.PHONY: test-proof
test-proof:
	$(call formal_tools,test-proof)
	$(foreach name,$(FORMAL_BREAKS),$(call formal_break,$(name)))
	@echo "test-proof: PASS, $(words $(FORMAL_BREAKS)) breaks caught"
