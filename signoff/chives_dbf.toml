# ----------------------------------------------------------------------------
# chives_dbf.toml - sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = ["signoff/chives_dbf.limits.toml", "signoff/chives_dbf.bumps.toml", "signoff/chives_dbf.common.toml",
           "signoff/chives_dbf.modes.toml"]
design  = "design.json"

[files]
synth = "build/chives_dbf/synth.v"
def   = "build/chives_dbf/7_1_fill.def"
gds   = "build/chives_dbf/7_2_gds.gds"
