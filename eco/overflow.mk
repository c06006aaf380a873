# ----------------------------------------------------------------------------
# overflow.mk - release 1.3 overflow rule, metal only on release 1.2
# ----------------------------------------------------------------------------

OV_NAME    := $(DESIGN)_overflow
OV_BUILD   := build/$(OV_NAME)
OV_SRC     := $(OV_BUILD)/src
OV_PATCHES := $(FS_PATCHES) $(sort $(wildcard eco/overflow/*.patch))
OV_RTL     := $(patsubst rtl/%,$(OV_SRC)/rtl/%,$(RTL))

# ============================================================================
# Patched sources
# ============================================================================

# Release 1.1's patches first, then release 1.3's, each without fuzz
$(OV_BUILD)/stamps/src.hash: FORCE
	$(call content_hash,$@,$(FS_SOURCES) $(OV_PATCHES),)

$(OV_SRC)/applied: $(OV_BUILD)/stamps/src.hash
	@rm -rf $(OV_SRC) && mkdir -p $(OV_SRC)
	@cp -r rtl tb model $(OV_SRC)/
	@for patch in $(OV_PATCHES); do \
	  patch --quiet --forward --batch --fuzz=0 -p1 -d $(OV_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: patched sources in $(OV_SRC)"

$(OV_RTL): $(OV_SRC)/applied

.PHONY: overflow-src
overflow-src: $(OV_SRC)/applied

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

OV_SYNTH := $(OV_BUILD)/synth.v

$(OV_BUILD)/stamps/synth.hash: FORCE $(OV_SRC)/applied
	$(call content_hash,$@,$(OV_RTL) tools/synth.tcl constraints/*.sdc /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) $(DONT_USE) $(SYNTH_THREADS))

$(OV_SYNTH): private RTL := $(OV_RTL)
$(OV_SYNTH): $(OV_BUILD)/stamps/synth.hash
	$(call run_synthesis,$(OV_BUILD))

.PHONY: overflow-synth
overflow-synth: $(OV_SYNTH)
