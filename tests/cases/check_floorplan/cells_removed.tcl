# A tenth of the core's area in logic cells removed, so utilization falls
# below its band. Fill and decap cells count toward no utilization, so they
# are passed by, whatever order the database holds its cells in.
lassign [core_box] x0 y0 x1 y1
set target [expr {0.1 * ($x1 - $x0) * ($y1 - $y0)}]
set removed 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set removed [expr {$removed + [um [$master getWidth]] * [um [$master getHeight]]}]
  odb::dbInst_destroy $inst
  if {$removed >= $target} {
    break
  }
}
