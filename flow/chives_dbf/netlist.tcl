# ----------------------------------------------------------------------
# netlist.tcl - netlist of a stage database
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

read_db [flow_env NETLIST_DB]
write_verilog [flow_env NETLIST_OUT]
