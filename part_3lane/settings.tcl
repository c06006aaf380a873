# ----------------------------------------------------------------------
# settings.tcl - the three-lane part's layout values (release 3.0)
# ----------------------------------------------------------------------
# Sourced at the end of flow/chives_dbf/settings.tcl, where FLOW_SETTINGS
# names this file. Only what differs from release 1.0 stands here.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set die_width              223.6
set die_height             111.8
set utilization_band       {50.9 52.9}
set placed_band            {48.2 50.2}

# Step memory of each lane, by beam column: the west and east lanes take
# the outer columns, the centre lane column 1
set lane_columns           {0 0 1 1 2 3}

# Release 1.3's pin order, side by side
set pin_order_table        grade_1125/slot_pins.txt

# West and east bus pins: M4 in the channel clear of the step memories,
# M6 there and over the bank rows, every second track
set bus_pin_density        0.8
