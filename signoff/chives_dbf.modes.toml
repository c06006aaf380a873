# ----------------------------------------------------------------------------
# chives_dbf.modes.toml - timing modes of the 1.0625 GHz grade
# ----------------------------------------------------------------------------
# The mode files hold the grade's period, so they stand apart from the
# common file, which the 1.125 GHz grade shares.

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
