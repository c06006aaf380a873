# ----------------------------------------------------------------------------
# chives_dbf.toml - sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/chives_dbf.limits.toml"
design  = "design.json"

[files]
synth = "build/chives_dbf/synth.v"
def   = "build/chives_dbf/6_final.def"
gds   = "build/chives_dbf/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's 256x64 model ORs writes and its 64x28 has none
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
