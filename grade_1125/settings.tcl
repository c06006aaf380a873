# ----------------------------------------------------------------------
# settings.tcl - the 1.125 GHz grade's layout values (release 2.0)
# ----------------------------------------------------------------------
# Sourced at the end of flow/chives_dbf/settings.tcl, where FLOW_SETTINGS
# names this file. Only what differs from release 1.0 stands here.

# The slot's pins, as release 1.3's filled layout has them
set pin_table              grade_1125/slot_pins.txt
