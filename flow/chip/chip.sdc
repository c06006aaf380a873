# ----------------------------------------------------------------------------
# chip.sdc - core clock of the chip-level slice session
# ----------------------------------------------------------------------------
# Units are ps and fF. The session sets period, the grade's functional core
# period, and slice_latency before reading this file.

set setup_margin 28
set hold_margin  8

# ============================================================================
# Clock
# ============================================================================

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks core_clk]

# The slice's own tree is inside its model arcs, so the clock is propagated
# to its pin, which the chip port drives with no delay. The chip registers
# are held at slice_latency, as a chip tree balanced to the slice would
# clock them.
set_propagated_clock [get_clocks core_clk]
set_clock_latency $slice_latency [get_pins *_reg/CLK]

# ============================================================================
# Derates
# ============================================================================

# As the block's. They apply to the model too, because its delay arcs were
# written without derates, while its check arcs already hold them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
