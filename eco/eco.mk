# ----------------------------------------------------------------------------
# eco.mk - release 1.1 full-scale flags as a change of the release layout
# ----------------------------------------------------------------------------
# Release 1.0's files stay as they are. The change patches copies of the
# RTL, the testbench and the model under FS_BUILD, synthesizes the patched
# RTL and edits the release's hold-repaired routed database.

FS_NAME     := $(DESIGN)_fullscale
FS_BUILD    := build/$(FS_NAME)
FS_SRC      := $(FS_BUILD)/src
FS_PATCHES  := $(sort $(wildcard eco/fullscale/*.patch))
FS_SOURCES  := $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py))
FS_RTL      := $(patsubst rtl/%,$(FS_SRC)/rtl/%,$(RTL))

# ============================================================================
# Patched sources
# ============================================================================

$(FS_BUILD)/stamps/src.hash: FORCE
	$(call content_hash,$@,$(FS_SOURCES) $(FS_PATCHES),)

# Every patch must apply exactly, without fuzz or offset
$(FS_SRC)/applied: $(FS_BUILD)/stamps/src.hash
	@rm -rf $(FS_SRC) && mkdir -p $(FS_SRC)
	@cp -r rtl tb model $(FS_SRC)/
	@for patch in $(FS_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(FS_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: patched sources in $(FS_SRC)"

$(FS_RTL): $(FS_SRC)/applied

.PHONY: fullscale-src
fullscale-src: $(FS_SRC)/applied

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

FS_SYNTH := $(FS_BUILD)/synth.v

$(FS_BUILD)/stamps/synth.hash: FORCE $(FS_SRC)/applied
	$(call content_hash,$@,$(FS_RTL) tools/synth.tcl constraints/*.sdc /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) $(DONT_USE) $(SYNTH_THREADS))

$(FS_SYNTH): private RTL := $(FS_RTL)
$(FS_SYNTH): $(FS_BUILD)/stamps/synth.hash
	$(call run_synthesis,$(FS_BUILD))

.PHONY: fullscale-synth
fullscale-synth: $(FS_SYNTH)
