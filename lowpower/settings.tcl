# ----------------------------------------------------------------------
# settings.tcl - layout values of release 4.0, the power-recovered grade
# ----------------------------------------------------------------------
# Sourced at the end of flow/chives_dbf/settings.tcl, where FLOW_SETTINGS
# names this file. Only what differs from release 1.0 stands here; the
# reasons and figures are in runs/release_4_0.rst.

# The slot's pins, as release 1.3's filled layout has them
set pin_table              grade_1125/slot_pins.txt

# Utilization bands of the floorplan check, fixed once from the layout on
# which the chosen measures stand (48.9% after global placement, 50.8%
# filled, make lp-check-floorplan and lp-check-layout at 5e46832 with the
# packed accumulators), a point either side. Gating, the dropped operand
# copies and the delay cells for hold took release 2.0's bands' 2 points.
set utilization_band       {49.8 51.8}
set placed_band            {47.9 49.9}

# Clock tree: sink clusters of up to 40 registers within 50 um, against
# release 1.0's 24 within 30 um
set cts_cluster_size       40
set cts_cluster_diameter   50

# Hold repair behind the tree may take the kit's delay cells, which give
# two to three times a BUFx2's delay for a third of its energy
set hold_cells             {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Placement and repair price the power of the workload's port traffic (the
# bench's workload on release 4.0's RTL, whose VCD FLOW_POWER_VCD names),
# 1% of power against 1% of area, registers' clock pins priced by their
# clocks
set opt_settings           {-area_per_power 1}
set power_test             [list -input_vcd [flow_env FLOW_POWER_VCD] -scope chives_dbf_tb/dut]
