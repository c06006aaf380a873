# ----------------------------------------------------------------------
# report_classes.tcl - worst path of each path class on a saved stage
# ----------------------------------------------------------------------
# REPORT_STAGE names the stage, REPORT_SDC the mode file. Before the clock
# tree the clocks are ideal and the wires estimated from placement; with
# REPORT_PROPAGATED and REPORT_EXTRACT the built tree and extracted wires
# are timed. Setup is read at the slow corner and hold at the fast one.

source [file join [file dirname [info script]] setup.tcl]

set stage [flow_env REPORT_STAGE]
read_stage $stage
set_wire_values
if {[flow_env REPORT_PROPAGATED 0]} {
  set ::clock_tree_built 1
}
read_sdc [flow_env REPORT_SDC]
if {[flow_env REPORT_PROPAGATED 0]} {
  set_propagated_clock [all_clocks]
}
if {[flow_env REPORT_EXTRACT 0]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set data_inputs [get_ports {smp_* ld_* bm_* dlb_in_* ring_in_* tap_tms tap_tdi scan_in*}]
set data_outputs [all_outputs]
set srams [get_cells -filter "ref_name =~ fakeram*"]

# Each class is named with its start or end points. The port register
# rows are the sample and beam ports into the registers behind them.
set classes [list \
  ports_in          [list -from $data_inputs] \
  ports_out         [list -to $data_outputs] \
  sample_staging    [list -to [get_pins -quiet {u_smp_stage.*/D}]] \
  rotation          [list -to [get_pins -quiet {g_lane*.u_rot_lane.*/D}]] \
  mac_accumulate    [list -to [get_pins -quiet {g_lane*.u_mac_lane.*/D}]] \
  beam_tree         [list -to [get_pins -quiet {u_beam_tree.*/D}]] \
  out_round         [list -to [get_pins -quiet {u_out_round.*/D}]] \
  coefficients      [list -to [get_pins -quiet {u_coef_mem.*/D}]] \
  sram_reads        [list -from $srams] \
  sram_inputs       [list -to $srams] \
  bist              [list -to [get_pins -quiet {u_mbist_ctrl.*/D}]] \
  bus_stages        [list -to [get_pins -quiet {u_dlb_stage*/D}]] \
  clock_gate_enable [list -to [get_pins -quiet {*u_icg/ENA}]] \
  port_bm_ready     [list -from [get_ports bm_ready]] \
  port_smp_ready_q  [list -from [get_ports {smp_*}] -to [get_pins -quiet {u_smp_stage.ready_q*/D}]] \
  port_smp_count_k  [list -from [get_ports {smp_*}] -to [get_pins -quiet {u_smp_stage.count_k*/D}]] \
  port_smp_since    [list -from [get_ports {smp_*}] -to [get_pins -quiet {u_smp_stage.since*/D}]] \
  port_smp_credit   [list -from [get_ports {smp_*}] -to [get_pins -quiet {u_smp_stage.credit*/D}]] \
  port_smp_sequence [list -from [get_ports {smp_*}] -to [get_pins -quiet {u_smp_stage.seq_*/D}]] \
  port_smp_other    [list -from [get_ports {smp_*}]] \
]

proc point_name {pin} {
  set name [get_full_name $pin]
  return [string map {\\ {}} $name]
}

set out [open [report_file ${stage}_classes.tsv] w]
puts $out "class\tsetup_ss_ps\tsetup_from\tsetup_to\thold_ff_ps\thold_to"
foreach {name spec} $classes {
  set row [list $name]
  foreach {delay scene} {max ss min ff} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$spec]
    if {[llength $paths] == 0} {
      if {$delay eq "max"} {
        lappend row - - -
      } else {
        lappend row - -
      }
      continue
    }
    set path [lindex $paths 0]
    lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
    if {$delay eq "max"} {
      lappend row [point_name [$path startpoint]]
    }
    lappend row [point_name [$path pin]]
  }
  puts $out [join $row "\t"]
}
close $out
puts "report classes: [report_file ${stage}_classes.tsv]"
