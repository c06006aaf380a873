# ----------------------------------------------------------------------
# settings.tcl - layout values of release 4.0, the power-recovered grade
# ----------------------------------------------------------------------
# Sourced at the end of flow/chives_dbf/settings.tcl, where FLOW_SETTINGS
# names this file. Only what differs from release 1.0 stands here.

# The slot's pins, as release 1.3's filled layout has them
set pin_table              grade_1125/slot_pins.txt

# Utilization bands of the floorplan check: release 2.0's, which hold
# release 1.3's logic with its spares, until the layout of the chosen
# measures fixes release 4.0's own
set utilization_band       {51.8 53.8}
set placed_band            {49.3 51.3}
