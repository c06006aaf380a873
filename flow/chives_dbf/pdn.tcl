# ----------------------------------------------------------------------
# pdn.tcl - M1 to M9 supply grid under the bump array
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# The offset runs from the core edge to the first strap centre
set m9_offset [expr {$bump_origin - $m9_gap / 2 - $m9_width / 2 - $core_x0}]
set m9_offset [expr {fmod($m9_offset, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart against the 45 nm rule, and the
# default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The M5 straps cross the banks and land on their M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram_256x64 \
  -voltage_domains CORE -halo $macro_grid_halo -grid_over_boundary
foreach {layer width spacing pitch offset} $bank_straps {
  add_pdn_stripe -grid banks -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# A step memory is 6 um tall, so the core's M6 pitch leaves it one VDD strap
# and its whole current crowded into a few M5 straps. It gets wider M5
# straps and M6 straps of its own.
define_pdn_grid -name steps -macro -cells fakeram7_64x28 \
  -voltage_domains CORE -halo $macro_grid_halo -grid_over_boundary
foreach {layer width spacing pitch offset} $step_straps {
  add_pdn_stripe -grid steps -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid steps -layers {M4 M5}
add_pdn_connect -grid steps -layers {M5 M6}
add_pdn_connect -grid steps -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 3_pdn
