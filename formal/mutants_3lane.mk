# ----------------------------------------------------------------------------
# mutants_3lane.mk - proofs for release 3.0's surviving mutants
# ----------------------------------------------------------------------------

P3_PROOF_BUILD   := $(FORMAL_BUILD)/mutants_3lane
P3_PROOF_DIR     := formal/mutants_3lane
P3_PROOF_CPUS    ?= 0-2
P3_PROOF_THREADS ?= 2

P3_PROOF_RTL     := chives_pkg sram_ckpt sram_step coef_mem rot_lane mac_lane beam_tree
P3_PROOF_MODELS  := fakeram_256x64 fakeram7_64x28
P3_PROOF_FILES   := $(wildcard $(P3_PROOF_DIR)/*.sv $(P3_PROOF_DIR)/*.v $(P3_PROOF_DIR)/*.sby)

# ============================================================================
# Jobs
# ============================================================================

# Mutant 1: step word write index bounds, coef_mem alone
# Mutant 2: lane 2 done reset value, lanes 0 and 2 in the beam trees
# Mutant 29: bank 2 chip enable held on, two copies of coef_mem
P3_PROOF_JOBS := write_index lane_done bank_enable

p3_tasks_write_index := write_index_kind write_index_pdr
p3_tasks_lane_done   := lane_core_kind lane_done_kind
p3_tasks_bank_enable := bank_enable_kind

# Each mutant is a sed edit of a renamed copy of the part's file, which must
# change exactly the module line and the mutated line
p3_mutant_files := mac_lane coef_mem

p3_mutant_mac_lane := s/^      done      <= 1'b0;$$/      done      <= 1'b1;/
p3_mutant_coef_mem := s/^        bank_ce\[2\*b + s\]   = bank_read\[2\*b + s\] | bank_we\[2\*b + s\];$$/        bank_ce[2*b + s]   = bank_read[2*b + s] | (2*b + s == 2 ? 1'b1 : bank_we[2*b + s]);/

# $(call p3_proof_tree,DIR,FILE,EDIT,SRC) copies the sources and models of
# SRC (the part's by default) and the jobs into DIR, applies EDIT to
# rtl/FILE.sv when given, and then writes the mutant copies
define p3_proof_tree
	@test -f $(or $4,$(P3_SRC))/applied || { echo "p3-proof: $(or $4,$(P3_SRC)) is missing, run its make src target"; exit 1; }
	@rm -rf $1 && mkdir -p $1/rtl $1/tb/models $1/$(P3_PROOF_DIR)
	@cp $(foreach file,$(P3_PROOF_RTL),$(or $4,$(P3_SRC))/rtl/$(file).sv) $1/rtl/
	@cp $(foreach file,$(P3_PROOF_MODELS),$(or $4,$(P3_SRC))/tb/models/$(file).sv) $1/tb/models/
	@cp $(P3_PROOF_FILES) $1/$(P3_PROOF_DIR)/
	$(if $3,@sed -i -e "$3" $1/rtl/$2.sv)
	$(if $3,@! cmp -s $(or $4,$(P3_SRC))/rtl/$2.sv $1/rtl/$2.sv || { echo "p3-proof: the edit left $2.sv unchanged"; exit 1; })
	@for file in $(p3_mutant_files); do \
	  case $$file in \
	    mac_lane) edit="$(p3_mutant_mac_lane)" ;; \
	    coef_mem) edit="$(p3_mutant_coef_mem)" ;; \
	  esac; \
	  sed -e "s/^module $$file$$/module $${file}_mutant/" -e "$$edit" $1/rtl/$$file.sv > $1/rtl/$${file}_mutant.sv; \
	  changed=$$(diff $1/rtl/$$file.sv $1/rtl/$${file}_mutant.sv | grep -c '^>' || true); \
	  [ "$$changed" = 2 ] || { echo "p3-proof: mutant copy of $$file.sv changed $$changed lines, not 2"; exit 1; }; \
	done
endef

# $(call p3_proof_sby,DIR,JOB,TASKS) runs the job's tasks in DIR on the
# proof cores; the result is read from each task's status file
p3_proof_sby = cd $1 && { taskset -c $(P3_PROOF_CPUS) sby -f -j $(P3_PROOF_THREADS) --prefix run $(P3_PROOF_DIR)/$2.sby $3 > run.log 2>&1 || true; }

# ============================================================================
# Proofs
# ============================================================================

# $(call p3_proof_job,JOB,DIR,SRC) runs JOB in DIR on the sources of SRC
# (the part's by default) and passes only if every task ends in PASS. A missing
# tool, an error, a time-out or an undecided proof fails.
define p3_proof_job
	$(call formal_tools,p3-proof)
	$(call p3_proof_tree,$2,,,$3)
	@echo "p3-proof: $(P3_PROOF_DIR)/$1.sby -> $2"
	@$(call p3_proof_sby,$2,$1,$(p3_tasks_$1))
	@fail=0; \
	for task in $(p3_tasks_$1); do \
	  status=$$(cut -d ' ' -f 1 $2/run_$$task/status 2> /dev/null || echo MISSING); \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $2/run_$$task/logfile.txt 2> /dev/null | tail -n 1 || true); \
	  printf 'p3-proof: %-18s %-8s %5s s\n' $$task $$status "$${seconds:-?}"; \
	  [ "$$status" = PASS ] || fail=1; \
	done; \
	[ $$fail = 0 ] || { echo "p3-proof: $1 FAIL, see $2/run.log"; exit 1; }
endef

.PHONY: p3-proof-mutants $(addprefix p3-proof-,$(P3_PROOF_JOBS))
$(addprefix p3-proof-,$(P3_PROOF_JOBS)): p3-proof-%: p3-src
	$(call p3_proof_job,$*,$(P3_PROOF_BUILD)/$*)

p3-proof-mutants: $(addprefix p3-proof-,$(P3_PROOF_JOBS))
	@echo "p3-proof: PASS, mutants 1, 2 and 29"

# Release 2.0's mutant 0 is the same change of bank 4's write enable, on
# the same coef_mem with the four-lane package
.PHONY: g2-proof-write_index
g2-proof-write_index: g2-src
	$(call p3_proof_job,write_index,$(FORMAL_BUILD)/mutants_1125/write_index,$(G2_SRC))

# ============================================================================
# Bad cases
# ============================================================================

# Each bad case edits one file of the part (or of P3_PROOF_SRC, where a
# release's own proof names its sources) before the mutant copies are
# written, and runs one task of the unchanged job. It passes only if the copy
# changed and the task ends in FAIL with a counterexample trace.
P3_PROOF_BREAKS := count_reset step_index_high tree_samples_always fetch_unmasked

# A step word after reset, at index 1280
break_count_reset     := s/^      load_count <= '0;$$/      load_count <= 11'h500;/
file_count_reset      := coef_mem
job_count_reset       := write_index
task_count_reset      := write_index_pdr

# Step words 1024 to 1055 set write_index[9]
break_step_index_high := s/^    write_index <= load_count;$$/    write_index <= {load_count[10], load_count[10] | load_count[9], load_count[8:0]};/
file_step_index_high  := coef_mem
job_step_index_high   := write_index
task_step_index_high  := write_index_pdr

# The beam tree takes the lane sums in every cycle
break_tree_samples_always := s/^    \.en      (lane_valid),$$/    .en      (1'b1),/
file_tree_samples_always  := beam_tree
job_tree_samples_always   := lane_done
task_tree_samples_always  := lane_done_kind

# The fetch stage passes bank words that it did not read
break_fetch_unmasked := s/({64{fetch_read\[2\*b\]}} & bank_rdata\[2\*b\])/bank_rdata[2*b]/
file_fetch_unmasked  := coef_mem
job_fetch_unmasked   := bank_enable
task_fetch_unmasked  := bank_enable_kind

.PHONY: test-p3-proof-mutants $(addprefix test-p3-proof-,$(P3_PROOF_BREAKS))
$(addprefix test-p3-proof-,$(P3_PROOF_BREAKS)): test-p3-proof-%: p3-src
	$(call formal_tools,test-p3-proof)
	$(call p3_proof_tree,$(P3_PROOF_BUILD)/test/$*,$(file_$*),$(break_$*),$(P3_PROOF_SRC))
	@$(call p3_proof_sby,$(P3_PROOF_BUILD)/test/$*,$(job_$*),$(task_$*))
	@status=$$(cut -d ' ' -f 1 $(P3_PROOF_BUILD)/test/$*/run_$(task_$*)/status 2> /dev/null || echo MISSING); \
	trace=$$(ls $(P3_PROOF_BUILD)/test/$*/run_$(task_$*)/engine_0/trace.vcd 2> /dev/null || true); \
	seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(P3_PROOF_BUILD)/test/$*/run_$(task_$*)/logfile.txt 2> /dev/null | tail -n 1 || true); \
	printf 'test-p3-proof: %-20s %-16s %-8s %5s s %s\n' $* $(task_$*) $$status "$${seconds:-?}" "$${trace:-no trace}"; \
	[ "$$status" = FAIL ] && [ -n "$$trace" ] || { echo "test-p3-proof: $* was not caught"; exit 1; }

test-p3-proof-mutants: $(addprefix test-p3-proof-,$(P3_PROOF_BREAKS))
	@echo "test-p3-proof: PASS, $(words $(P3_PROOF_BREAKS)) bad cases caught"

# Release 4.0's mutant 30 holds bank 2's chip enable on, as the part's
# mutant 29 does, on release 1.3's coef_mem with the four-lane package,
# which release 4.0 keeps unchanged
.PHONY: lp-proof-bank_enable
lp-proof-bank_enable: lp-src
	$(call p3_proof_job,bank_enable,$(FORMAL_BUILD)/mutants_lowpower/bank_enable,$(LP_SRC))

# Release 4.0's mutant 0 is release 2.0's, on the same coef_mem
.PHONY: lp-proof-write_index
lp-proof-write_index: lp-src
	$(call p3_proof_job,write_index,$(FORMAL_BUILD)/mutants_lowpower/write_index,$(LP_SRC))

# The bank enable job's bad case, on release 4.0's sources: the fetch
# stage passing bank words that it did not read must be caught
.PHONY: test-lp-proof-bank_enable
test-lp-proof-bank_enable: lp-src
	+$(MAKE) --no-print-directory test-p3-proof-fetch_unmasked P3_PROOF_SRC=$(LP_SRC) \
	  P3_PROOF_BUILD=$(FORMAL_BUILD)/mutants_lowpower
