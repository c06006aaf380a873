# ----------------------------------------------------------------------------
# span.mk - the busy span of the workload and the power windows
# ----------------------------------------------------------------------------
# Power and drop are judged over the span of the workload run in which
# every lane is busy: from the rising core_clk edge at which the first
# sample beat moves to the one at which the last beam beat moves. Each
# sign-off configuration sets that span as its [power] from_ns and to_ns.
# make power-windows measures the span of each configuration's bench and
# RTL in Verilator, as the sign-off builds the bench, and fails where a
# configuration's window differs from it (scripts/workload_span.py).

SPAN_DIR     := build/span
SPAN_CPUS    ?= 4-6
SPAN_JOBS    := 3
SPAN_MODELS  := $(SRAM_MODELS) $(filter-out %/empty.v,$(CELL_MODELS))
SPAN_VERSION  = $(shell verilator --version 2>&1 | head -n 1)

# Each configuration, the sources that its design file reads, and the
# measured span that it uses (releases 1.1 and 1.2 share a design file)
SPAN_CONFIGS := $(DESIGN) $(FS_NAME) $(SP_NAME) $(OV_NAME) $(G2_NAME) $(P3_NAME) $(LP_NAME)
span_src.$(DESIGN)  :=
span_src.$(FS_NAME) := fullscale-src
span_src.$(SP_NAME) := fullscale-src
span_src.$(OV_NAME) := overflow-src
span_src.$(G2_NAME) := g2-src
span_src.$(P3_NAME) := p3-src
span_src.$(LP_NAME) := lp-src
span_of = $(if $(filter $(SP_NAME),$1),$(FS_NAME),$1)

# The design file of a configuration and the files that it lists
span_design = $(shell python3 -c 'import tomllib, sys; print(tomllib.load(open(sys.argv[1], "rb"))["design"])' \
  signoff/$1.toml)
span_inputs = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $1)

.PRECIOUS: $(SPAN_DIR)/%.hash $(SPAN_DIR)/%.json

$(SPAN_DIR)/%.hash: FORCE
	$(call content_hash,$@,$(call span_design,$*) $(call span_inputs,$(call span_design,$*)) \
	  $(SPAN_MODELS) scripts/workload_span.py,$(call span_design,$*) $(SPAN_VERSION))

$(SPAN_DIR)/%.json: $(SPAN_DIR)/%.hash
	@taskset -c $(SPAN_CPUS) python3 scripts/workload_span.py measure --design $(call span_design,$*) \
	  --build $(SPAN_DIR)/$* --out $@.new --jobs $(SPAN_JOBS) --models $(SPAN_MODELS)
	@mv -f $@.new $@

# make power-window-NAME: the span of configuration NAME and its check.
# SPAN_SRC_MAKE= leaves the patched sources alone, for a make beside
# others that make them (CI)
SPAN_SRC_MAKE ?= yes

.PHONY: power-windows $(addprefix power-window-,$(SPAN_CONFIGS))
$(addprefix power-window-,$(SPAN_CONFIGS)): power-window-%:
	$(if $(and $(SPAN_SRC_MAKE),$(span_src.$*)),@$(MAKE) --no-print-directory $(span_src.$*))
	@$(MAKE) --no-print-directory $(SPAN_DIR)/$(call span_of,$*).json
	@python3 scripts/workload_span.py check --span $(SPAN_DIR)/$(call span_of,$*).json --config signoff/$*.toml

power-windows: $(addprefix power-window-,$(SPAN_CONFIGS))

# Bad windows and a bad design file must each fail the check and the
# measure; needs release 4.0's measured span
.PHONY: test-power-windows
test-power-windows: power-window-$(LP_NAME)
	@bash tests/cases/workload_span/run.sh $(SPAN_DIR)/$(LP_NAME).json signoff/$(LP_NAME).toml \
	  $(SPAN_DIR)/test_cases
