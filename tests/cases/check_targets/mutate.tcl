# ----------------------------------------------------------------------
# mutate.tcl - apply one bad-layout recipe to a database copy
# ----------------------------------------------------------------------

read_db $::env(MUTATE_SOURCE)
set block [ord::get_db_block]
proc dbu {microns} {
  return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}
source $::env(MUTATE_RECIPE)
write_db $::env(MUTATE_TARGET)
