# ----------------------------------------------------------------------------
# chip.mk - hand-off views read into a chip-level session
# ----------------------------------------------------------------------------

CHIP_DIR      ?= $(VIEW_BUILD)/chip
CHIP_SOURCES  := flow/chip
CHIP_NETLIST  := $(CHIP_SOURCES)/chip_top.v
CHIP_SDC      := $(CHIP_SOURCES)/chip.sdc
CHIP_COMMON   := $(CHIP_SOURCES)/chip_common.tcl
CHIP_CORNERS  := $(VIEW_CORNERS)

# Four threads on four cores apart from the layout's and the views'
CHIP_THREADS  := 4
CHIP_CPUS     ?= 11-14

CHIP_TIMING   := $(foreach corner,$(CHIP_CORNERS),$(CHIP_DIR)/chip_$(corner).txt)
CHIP_PORTS    := $(foreach corner,$(CHIP_CORNERS),$(CHIP_DIR)/chip_$(corner).ports)
CHIP_FLAT     := $(foreach corner,$(CHIP_CORNERS),$(CHIP_DIR)/flat_$(corner).txt)
CHIP_PINS     := $(CHIP_DIR)/chip_pins.txt
CHIP_REPORT   := $(CHIP_DIR)/chip_session.txt

$(CHIP_TIMING) $(CHIP_PORTS) $(CHIP_FLAT) $(CHIP_PINS): private PNR_THREADS := $(CHIP_THREADS)

# $(call run_chip,SCRIPT,LOG,SETTINGS)
define run_chip
	@mkdir -p $(CHIP_DIR)/logs
	@echo "chip: $2"
	@$3 CHIP_OUT=$(CHIP_DIR) CHIP_THREADS=$(CHIP_THREADS) \
	  taskset -c $(CHIP_CPUS) $(PNR) $(CHIP_SOURCES)/$1.tcl > $(CHIP_DIR)/logs/$2.log 2>&1 \
	  || { tail -n 30 $(CHIP_DIR)/logs/$2.log; exit 1; }
endef

# ============================================================================
# Chip level, one corner a session
# ============================================================================

$(CHIP_DIR)/chip_%.txt $(CHIP_DIR)/chip_%.ports: $(VIEW_LEF) $(VIEWS_DIR)/$(DESIGN)_%.lib $(CHIP_NETLIST) \
    $(CHIP_SDC) $(CHIP_SOURCES)/chip_timing.tcl $(CHIP_COMMON) $(call mode_sdc,func)
	$(call run_chip,chip_timing,chip_$*,CHIP_CORNER=$* CHIP_SLICE_LEF=$(VIEW_LEF) \
	  CHIP_SLICE_LIB=$(VIEWS_DIR)/$(DESIGN)_$*.lib CHIP_NETLIST=$(CHIP_NETLIST) CHIP_SDC=$(CHIP_SDC) \
	  CHIP_MODE_SDC=$(call mode_sdc,func) CHIP_PERIOD=$(func_period))

$(CHIP_PINS): $(VIEW_LEF) $(CHIP_NETLIST) $(CHIP_SOURCES)/chip_floorplan.tcl $(CHIP_COMMON)
	$(call run_chip,chip_floorplan,chip_floorplan,CHIP_SLICE_LEF=$(VIEW_LEF) CHIP_NETLIST=$(CHIP_NETLIST))

# ============================================================================
# Flat layout, one corner a session
# ============================================================================

# The flat session reads the functional constraints with the stream port
# delays, the driving cell and the load taken out, and puts the last two
# back from drive.sdc after timing with the chip's drive and load
FLAT_SDC_DIR  := $(CHIP_DIR)/sdc
FLAT_SDC      := $(FLAT_SDC_DIR)/func.sdc
FLAT_DRIVE    := $(FLAT_SDC_DIR)/drive.sdc
STREAM_DELAYS := ^set_(input|output)_delay +\{\*\}\$$core_outside .*get_ports \{?(smp|ld|bm|dlb)_
PORT_DRIVE    := ^(set_driving_cell|set_load)[[:space:]]

$(FLAT_SDC) $(FLAT_DRIVE) &: $(call mode_sdc,func) constraints/common.sdc
	@mkdir -p $(FLAT_SDC_DIR)
	@cp $(call mode_sdc,func) $(FLAT_SDC)
	@grep -v -E '$(STREAM_DELAYS)|$(PORT_DRIVE)' constraints/common.sdc > $(FLAT_SDC_DIR)/common.sdc
	@grep -E '$(PORT_DRIVE)' constraints/common.sdc > $(FLAT_DRIVE)
	@delays=$$(grep -c -E '$(STREAM_DELAYS)' constraints/common.sdc || true); \
	drives=$$(grep -c -E '$(PORT_DRIVE)' constraints/common.sdc || true); \
	if [ "$$delays" != 16 ] || [ "$$drives" != 2 ]; then \
	  echo "chip: common.sdc has $$delays stream port delays and $$drives drive lines, 16 and 2 expected"; \
	  rm -f $(FLAT_SDC) $(FLAT_DRIVE) $(FLAT_SDC_DIR)/common.sdc; exit 1; \
	fi

$(CHIP_DIR)/flat_%.txt: $(VIEW_DB) $(VIEWS_DIR)/$(DESIGN)_%.spef $(CHIP_DIR)/chip_%.ports $(FLAT_SDC) $(FLAT_DRIVE) \
    $(CHIP_SOURCES)/flat_timing.tcl $(CHIP_COMMON)
	$(call run_chip,flat_timing,flat_$*,CHIP_CORNER=$* CHIP_LAYOUT_DB=$(VIEW_DB) \
	  CHIP_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef CHIP_FLAT_SDC=$(FLAT_SDC) CHIP_DRIVE_SDC=$(FLAT_DRIVE) \
	  CHIP_PORTS=$(CHIP_DIR)/chip_$*.ports)

# ============================================================================
# Report
# ============================================================================

# Every report must hold each of its sections
$(CHIP_REPORT): $(CHIP_TIMING) $(CHIP_PORTS) $(CHIP_FLAT) $(CHIP_PINS) $(VIEWS_DIR)/check_views.txt
	@for corner in $(CHIP_CORNERS); do \
	  for section in "chip session" "worst port paths" "ideal clock"; do \
	    grep -q -x -F "== $$section $$corner" $(CHIP_DIR)/chip_$$corner.txt \
	      || { echo "chip: chip_$$corner.txt has no section $$section"; exit 1; }; \
	  done; \
	  for section in "flat session" "port slacks" "stream worst over every bit"; do \
	    grep -q -x -F "== $$section $$corner" $(CHIP_DIR)/flat_$$corner.txt \
	      || { echo "chip: flat_$$corner.txt has no section $$section"; exit 1; }; \
	  done; \
	done
	@for section in "== chip floorplan" "== pins by side and layer" "== pins by interface" "chip_pins: PASS"; do \
	  grep -q -x -F "$$section" $(CHIP_PINS) || { echo "chip: chip_pins.txt has no line $$section"; exit 1; }; \
	done
	@for corner in $(CHIP_CORNERS); do \
	  sed -n '/^== worst port paths/q;p' $(CHIP_DIR)/chip_$$corner.txt; \
	  cat $(CHIP_DIR)/flat_$$corner.txt; echo; \
	done > $@
	@cat $(CHIP_PINS) >> $@
	@cat $@

.PHONY: chip-session
chip-session: $(CHIP_REPORT)
