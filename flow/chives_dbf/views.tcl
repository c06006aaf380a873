# ----------------------------------------------------------------------
# views.tcl - hand-off views of the final layout
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir lib common.tcl]

set design       chives_dbf
set platform_dir [flow_env PLATFORM_DIR]
set build_dir    [flow_env FLOW_BUILD build/$design]
set views_dir    [flow_env VIEWS_DIR]
set view_step    [flow_env VIEW_STEP]
set lib_dir      $platform_dir/lib/NLDM
file mkdir $views_dir

if {$view_step ni {abstract timing constraints}} {
  error "views: VIEW_STEP $view_step is none of abstract, timing, constraints"
}

set_thread_count [flow_env VIEW_THREADS]

# ----------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------

# The session holds this corner alone. The SRAMs have a typical view
# only, which every corner reads.
proc read_corner {corner} {
  set tag [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master {fakeram_256x64 fakeram7_64x28} {
    read_liberty $::lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$view_step eq "abstract"} {
  read_db [stage_path 7_1_fill odb]
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
  puts "views: wrote [file join $views_dir $design.lef]"
}

# ----------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------

# The model SDC has no set_driving_cell, because the model would count
# the input driver into every arc that starts at a clock port.
if {$view_step eq "timing"} {
  set corner [flow_env VIEW_CORNER]
  set spef   [file join $views_dir ${design}_$corner.spef]
  set model  [file join $views_dir ${design}_$corner.lib]

  read_corner $corner
  read_db [stage_path 7_1_fill odb]

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc [flow_env VIEW_SDC]

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  puts "views: wrote $spef and $model"
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, so the mode's SDC
# is read on the extracted layout at the slow corner and written out with
# its reference pins resolved.
if {$view_step eq "constraints"} {
  set mode [flow_env VIEW_MODE]
  set sdc  [file join $views_dir ${design}_$mode.sdc]

  read_corner ss
  read_db [stage_path 7_1_fill odb]
  read_spef [flow_env VIEW_SPEF]

  set ::clock_tree_built 1
  read_sdc [flow_env VIEW_SDC]
  write_sdc -digits 4 $sdc
  puts "views: wrote $sdc"
}
