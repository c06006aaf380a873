# ----------------------------------------------------------------------
# chives_dbf_lowpower.limits.toml - Chives-DBF limits, low-power revision
# ----------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 106000                       # twice the planned 53,000 cells

[limits]
# 3% at 1.25 times the peak workload's power; drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"              # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
# The SRAM figures for IR analysis; the kit's SRAM Liberty carries its own
# power, so the analysis reads a copy of it with that power set to zero.
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x28 = 1.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 0.941               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "tap_tck"
modes          = ["func", "mbist", "shift"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------
# Core-clock streams, at speed
# ----------------------------------------------------------------------
[[timing.port]]
name      = "smp_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ld_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "bm_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dlb_in_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dlb_out_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Register ring and TAP, 45% of their periods
# ----------------------------------------------------------------------
[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tap_tms"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 9.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tap_tdi"
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 9.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tap_tdo*"
modes     = ["func", "mbist", "shift"]
output_ns = [0.0, 9.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Subcarriers per microsecond, against the 92 M/s that a carrier needs
[[goal]]
figure = "subcarrier_rate_mps"
value  = "1000.0 / (period_ns * bench_subcarrier_cycles)"
min    = 92.0

# Latency beyond the subcarrier interval, at most 10 cycles
[[goal]]
figure = "latency_over_interval_cycles"
value  = "bench_latency_cycles - bench_subcarrier_cycles"
max    = 10.0

# One subcarrier every ceil(32 / 4) cycles at the frozen four lanes
[[goal]]
figure = "bench_subcarrier_cycles"
max    = 8.0

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The 1.0625 GHz part's slot: a 2:1 die of 235.6 x 117.8 um, 27,754 um2
[[goal]]
figure = "die_area_um2"
max    = 27760.0

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# Peak-workload power at most 56.0 mW, against 58.96 mW at release 1.3;
# the 12 SRAMs count 28 mW of it
[[goal]]
figure = "power_mw"
max    = 56.0
