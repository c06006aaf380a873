# ----------------------------------------------------------------------
# droute.tcl - detailed routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_1_groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The guides are rebuilt from the saved global routes
global_route -congestion_report_file [report_file 6_2_congestion.rpt]

detailed_route -output_drc [report_file 6_2_route_drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit

check_antennas -report_file [report_file 6_2_antennas.rpt]
write_stage 6_2_droute
