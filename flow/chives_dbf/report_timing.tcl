# ----------------------------------------------------------------------
# report_timing.tcl - one mode's timing on a saved stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage [flow_env REPORT_STAGE]
set mode  [flow_env REPORT_MODE]
set sdc   [flow_env REPORT_SDC constraints/$mode.sdc]

read_stage $stage
set_wire_values
if {[flow_env REPORT_PROPAGATED 0]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[flow_env REPORT_PROPAGATED 0]} {
  set_propagated_clock [all_clocks]
}
if {[flow_env REPORT_EXTRACT 0]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report [report_file ${stage}_$mode.rpt]
report_checks -path_delay max -scenes ss -group_path_count 10 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $report

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
flow_metric ${stage}_${mode}_setup_wns_ps [format %.1f $setup_wns]
flow_metric ${stage}_${mode}_setup_tns_ps [format %.1f $setup_tns]
flow_metric ${stage}_${mode}_hold_wns_ps  [format %.1f $hold_wns]
