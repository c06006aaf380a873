# ----------------------------------------------------------------------
# mutate.tcl - apply one bad-floorplan recipe to a saved stage
# ----------------------------------------------------------------------

set flow_block_dir [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow chives_dbf]
source [file join $flow_block_dir setup.tcl]

read_db $::env(MUTATE_SOURCE)
source $::env(MUTATE_RECIPE)
write_db $::env(MUTATE_TARGET)
write_def [file rootname $::env(MUTATE_TARGET)].def
