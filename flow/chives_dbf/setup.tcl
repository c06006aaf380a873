# ----------------------------------------------------------------------
# setup.tcl - libraries, technology and wire values
# ----------------------------------------------------------------------

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir lib common.tcl]

set design       chives_dbf
set platform_dir [flow_env PLATFORM_DIR]
set build_dir    [flow_env FLOW_BUILD build/$design]
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
file mkdir $build_dir

set_thread_count [flow_env FLOW_THREADS 8]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set vt_flavors   {RVT LVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_64x28}

proc corner_libs {lib_dir corner vt_flavors} {
  set libs {}
  foreach vt $vt_flavors {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The SRAM views are typical only. The fast corner reads a run-time copy
# under another library name, since a name is read once per session.
proc corner_copy {source corner} {
  set dir [file join $::build_dir libs]
  file mkdir $dir
  set name [file rootname [file tail $source]]
  set target [file join $dir ${name}_$corner.lib]
  set in [open $source]
  set text [read $in]
  close $in
  regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$corner)" text
  set out [open $target w]
  puts -nonewline $out $text
  close $out
  return $target
}

# Timing reads the slow and fast corners; a script that needs others, such
# as the power report at the typical one, sets flow_corners before it
# sources this file
if {![info exists flow_corners]} {
  set flow_corners {ss SS ff FF}
}
define_corners {*}[dict keys $flow_corners]
foreach {corner tag} $flow_corners {
  foreach lib [corner_libs $lib_dir $tag $vt_flavors] {
    read_liberty -corner $corner $lib
  }
  foreach master $macro_masters {
    if {$corner eq [lindex $flow_corners 0]} {
      read_liberty -corner $corner $lib_dir/$master.lib
    } else {
      read_liberty -corner $corner [corner_copy $lib_dir/$master.lib $corner]
    }
  }
}

# Only the floorplan reads LEF, later stages take it from the database
proc read_technology {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::lef_dir/$master.lef
  }
}

# Cells kept from repair, and DFFHQx4 because it has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------

# Called once the technology is loaded, from LEF or from a database
proc set_wire_values {} {
  # Layer values of the platform's correlation, M8 and M9 from the
  # extraction rules because the platform leaves them at zero
  set layer_rc {
    M1  7.04175E-02  1e-10
    M2  4.62311E-02  1.84542E-01
    M3  3.63251E-02  1.53955E-01
    M4  2.03083E-02  1.89434E-01
    M5  1.93005E-02  1.71593E-01
    M6  1.18619E-02  1.76146E-01
    M7  1.25311E-02  1.47030E-01
    M8  8.4E-03      1.47030E-01
    M9  8.9E-03      1.47030E-01
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }

  set via_rc {
    V1 1.72E-02  V2 1.72E-02  V3 1.72E-02  V4 1.18E-02
    V5 1.18E-02  V6 8.20E-03  V7 8.20E-03  V8 6.30E-03
  }
  foreach {via resistance} $via_rc {
    set_layer_rc -via $via -resistance $resistance
  }

  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

  # Clock nets are estimated on M5, whose 19 ohm/mm is far below the
  # platform's averaged clock value
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# M8 and M9 carry the supply only
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------
# Stage start
# ----------------------------------------------------------------------

# Behind the clock tree the SDC measures port budgets from the tree's
# mean arrival, so it is read with clock_tree_built set
proc load_stage {stage {clock_tree_built 0}} {
  read_stage $stage
  set_wire_values
  set ::clock_tree_built $clock_tree_built
  read_sdc [flow_env FLOW_SDC]
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
