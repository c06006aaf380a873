# ----------------------------------------------------------------------
# settings.tcl - sizes and knobs of each flow stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# A 2:1 die sized for 52% utilization of the frozen netlist: 14,029 um2
# of routed cells with taps and macros over a 26,970 um2 core. The east
# bump pads reach x = 235 um, so any die of 235 um or more holds them.
set die_width              235.6
set die_height             117.8
set core_margin            1.08
set macro_halo_x           4.0
set macro_halo_y           2.0
set step_gap               1.0
set dlb_region_width       16.0
set tap_distance           25
set row_min_width          14.0
# Cells with taps plus macros over the core, a point either side of the
# outline's figures: 52.0% when routed, 49.8% after global placement,
# which comes before the clock tree, repair and hold buffers
set utilization_band       {51.0 53.0}
set placed_band            {48.8 50.8}
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}
# A pin table whose shapes the floorplan takes over; none places them anew
set pin_table              ""

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_core_chains       8
set scan_ring_chain        8
set scan_core_clock        core_clk
set scan_ring_clock        ring_clk

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density          0.45
set place_seed             1
set slew_margin            10
set cap_margin             10
set setup_margin           0
set hold_margin            15
set routed_hold_margin     10
# Options of set_opt_config for placement and repair; none in release 1.0
set opt_settings           {}
# Options of set_power_test for placement and repair; none in release 1.0
set power_test             {}
set routed_hold_buffer     BUFx2_ASAP7_75t_R
# Cells that hold repair behind the tree may use beyond the flow's own;
# none in release 1.0
set hold_cells             {}
# Power recovery on the routed database, where a grade runs it: the share
# of paths with slack that it works on, and the setup slack kept in hand
set recover_power_pct      100
set recover_setup_margin   20

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Bumps at (25 + 50i, 25 + 50j) um from the die corner, VDD where i + j
# is even. Each bump column gets an M9 pair, VDD to the west.
set bump_pitch             50.0
set bump_origin            25.0
set bump_pad               20.0
set bump_feed_points       3

# Sized from drop estimates on the first placed design: every layer above
# M4 was widened or tightened, M6 least because the bus needs its tracks
# in the channel (straps take 16% of them). M7 straps stay at 0.544 um and
# come closer instead, since the deck allows M7 no wider than 0.64 um.
# layer  width  spacing  pitch  offset
set grid_straps {
  M5     0.120  0.072    2.160  0.300
  M6     0.288  0.096    4.320  0.513
  M7     0.544  0.806    2.700  1.000
  M8     2.000  1.200    6.400  2.000
}

# M9 pairs repeat every eighth of the bump pitch, with one pair centred
# on each bump column
set m9_width               2.000
set m9_gap                 1.000
set m9_pitch               6.250
set macro_grid_halo        1.0

# Straps over the macros, in the core grid's columns
set bank_straps {
  M5     0.120  0.072  2.160  0.300
}
set step_straps {
  M5     0.216  0.072  2.160  0.300
  M6     0.288  0.096  2.160  0.300
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set cts_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer        BUFx16f_ASAP7_75t_L
set cts_max_skew           40
set cts_cluster_size       24
set cts_cluster_diameter   30
set cts_sram_buffer        BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_adjustment       0.25
set route_time_limit       3600
# Fillers of every threshold flavour, since each row piece takes the
# implant of its neighbours
set fill_cells             {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# Another speed grade's values, where FLOW_SETTINGS names its file, are
# set over these; release 1.0's grade has none
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
