# ----------------------------------------------------------------------
# report_paths.tcl - slack of the paths that a metal change touches
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage [flow_env REPORT_STAGE]
read_stage $stage
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

# Each group is named with its start or through points and its ends.
# Pins that a release lacks make its figure a dash.
set groups {
  smp_valid        {-from [get_ports smp_valid]}
  smp_first        {-from [get_ports smp_first]}
  smp_data         {-from [get_ports smp_data*]}
  sample_ready     {-to [get_ports smp_ready]}
  beat_move        {-through [get_pins _48673_/Y]}
  move_real        {-through [get_pins _49160_/Y]}
  overflow         {-to [get_pins {u_smp_stage.overflow$_SDFFE_PP0P_/D}]}
  resync           {-to [get_pins {u_smp_stage.resync$_SDFFE_PP1P_/D}]}
  count_k          {-to [get_pins {u_smp_stage.count_k*/D}]}
  idcode_bit28     {-to [get_pins {u_tap_ctrl.dr[28]$_DFFE_PN0P_/D}]}
  tap_capture      {-through [get_pins _79043_/Y]}
}

set out [open [report_file ${stage}_paths.tsv] w]
puts $out "group\tsetup_ss_ps\thold_ff_ps\tsetup_endpoint\thold_endpoint"
foreach {name spec} $groups {
  set row [list $name]
  set ends {}
  foreach {delay scene} {max ss min ff} {
    set paths [eval [list find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] $spec]
    if {[llength $paths] == 0} {
      lappend row -
      lappend ends -
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
    lappend ends [get_full_name [$path pin]]
  }
  puts $out [join [concat $row $ends] "\t"]
}
close $out
puts "report paths: [report_file ${stage}_paths.tsv]"
