# ----------------------------------------------------------------------
# metal_final.tcl - database of the spliced metal change
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_technology
read_def [flow_env METAL_ROUTE_DEF]

# ----------------------------------------------------------------------
# dont_touch
# ----------------------------------------------------------------------

# The DEF carries no dont_touch. Free spares and every tie net get it
# back as release 1.2 had it, and the used spares stay without it.
set used {}
set in [open [flow_env PATCH_LIST]]
foreach line [split [read $in] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[lindex $words 0] eq "spare"} {
    lappend used [lindex $words 1]
  }
}
close $in

set free 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {$name in $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
      error "metal final: $name is not in the patch list but is on [$net getName]"
    }
  }
  $inst setDoNotTouch 1
  incr free
}
set ties 0
foreach net [[block] getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr ties
  }
}
# Used spares for the picture and the windows of the DRC draws
set out [open [report_file used_spares.txt] w]
puts $out [format "%-24s %-24s %-6s %-8s %9s %9s" cell master group kind x_um y_um]
foreach name $used {
  set inst [[block] findInst $name]
  lassign [inst_box $inst] x0 y0 x1 y1
  regexp {^spare_(g\d+)_} $name -> group
  puts $out [format "%-24s %-24s %-6s %-8s %9.3f %9.3f" $name [[$inst getMaster] getName] $group used \
    [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
close $out
puts "metal final: [llength $used] spares used, $free spare and tie cells and $ties tie nets hold dont_touch"

write_stage 7_1_fill
write_verilog [stage_path 7_1_fill v]
write_verilog -include_pwr_gnd [stage_path 7_1_fill pg.v]
