# ----------------------------------------------------------------------
# settings.tcl - the 1.125 GHz grade's layout values (release 2.0)
# ----------------------------------------------------------------------
# Sourced at the end of flow/chives_dbf/settings.tcl, where FLOW_SETTINGS
# names this file. Only what differs from release 1.0 stands here.

# The slot's pins, as release 1.3's filled layout has them
set pin_table              grade_1125/slot_pins.txt

# Utilization bands of the floorplan check, a point either side of the
# first run's figures at 888 ps (50.3% after global placement, 52.8% filled,
# 58f84c7). Release 1.0's bands stand for the 52% that sized the slot at
# RTL freeze, which release 1.3's logic with its spares already exceeded.
set utilization_band       {51.8 53.8}
set placed_band            {49.3 51.3}
