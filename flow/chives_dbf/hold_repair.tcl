# ----------------------------------------------------------------------
# hold_repair.tcl - hold buffers on extracted routed wires
# ----------------------------------------------------------------------

# Detailed routing moves the clock leaf wires enough that a few short
# port paths lose up to 8 ps of the hold margin that global routing left.
# Each endpoint still under the routed margin gets one buffer ahead of
# its pin. A second repair_timing -hold pass is not used because it
# buffers several hundred scan paths that need nothing.
set short_paths [find_timing_paths -path_delay min -scenes ff \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $routed_hold_margin]
set buffered 0
foreach path_end $short_paths {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  puts [format "flow: hold %.1f ps at %s" [get_property $path_end slack] $name]
  insert_buffer -buffer_cell $routed_hold_buffer -load_pins [list $pin] \
    -buffer_name routed_hold -net_name routed_hold
  incr buffered
}
flow_metric routed_hold_buffers $buffered
