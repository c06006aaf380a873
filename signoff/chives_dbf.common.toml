# ----------------------------------------------------------------------------
# chives_dbf.common.toml - macros, ports, scan and crossings
# ----------------------------------------------------------------------------
# Shared by the sign-off of every release of both speed grades; the modes,
# which hold the period, stand in each grade's own file.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's 256x64 model ORs writes and its 64x28 has none. The kit's SRAM
# Liberty charges its own power on top of the specification's figures, so
# every corner reads a copy with that power set to zero (make sram-libs).
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib   = { slow = "build/sram-libs/fakeram_256x64.lib", typical = "build/sram-libs/fakeram_256x64.lib", fast = "build/sram-libs/fakeram_256x64.lib" }

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
lib   = { slow = "build/sram-libs/fakeram7_64x28.lib", typical = "build/sram-libs/fakeram7_64x28.lib", fast = "build/sram-libs/fakeram7_64x28.lib" }

# ----------------------------------------------------------------------------
# Ports beyond the specification's streams
# ----------------------------------------------------------------------------
# Scan ports, at 45% of their clock's period
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# TAP reset, timed for recovery and removal like the other TAP inputs
[[timing.port]]
name     = "tap_trst_n"
input_ns = [0.0, 9.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# In shift the streams are idle, so every port takes 45% of the shift period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added to the placed netlist"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.meta", "u_core_rst_sync.held"]
reason = "the core reset asserts at any time and is released through rst_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.meta", "u_ring_rst_sync.held"]
reason = "the ring reset asserts at any time and is released through rst_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_config_cdc.request", "u_ring_node.u_config_cdc.acknowledge",
          "u_ring_node.u_status_cdc.request", "u_ring_node.u_status_cdc.acknowledge"]
reason = "toggle request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_ctrl.mbist_start"]
reason = "BIST start level from the TAP; its synchronizer has no reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.bist_done", "u_mbist_ctrl.bist_running"]
reason = "BIST done and running levels into the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_config_cdc.held", "u_ring_node.u_config_cdc.held_request"]
reason = "configuration held in the ring domain, taken when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_status_cdc.held"]
reason = "status held in the core domain, taken when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.bist_fail"]
reason = "fail flags are stable while done is high and are taken once on the rise of the synchronized done"
