# ----------------------------------------------------------------------
# drop_analysis.tcl - static drop of both rails at scaled power
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow chives_dbf setup.tcl]
source [file join [file dirname [info script]] .. flow chives_dbf settings.tcl]

set db_path    [flow_env DROP_DB]
set out_dir    [flow_env DROP_DIR]
set bumps_path [flow_env DROP_BUMPS]
set supply     [flow_env DROP_SUPPLY]

read_db $db_path

# M8 and M9 take the extraction rules' values, since the kit's LEF gives
# them no resistance
set_wire_values
set resistance_text {}
foreach layer {M1 M5 M7 M8 M9} {
  set ohms [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$ohms <= 0.0} {
    error "drop: $layer has no sheet resistance"
  }
  lappend resistance_text "$layer=[format %.4f $ohms]"
}
puts "drop: sheet resistances in ohm/sq $resistance_text"

# ----------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------

set power_path [file join $out_dir power.tsv]
set in [open $power_path]
if {[gets $in] ne "instance\tcell\twatts"} {
  error "drop: $power_path has no header line"
}
set powers [dict create]
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
    error "drop: unparsed line '$line' in $power_path"
  }
  dict set powers [lindex $fields 0] [lrange $fields 1 2]
}
close $in

# Every instance of the layout must have a power, with the same master, or
# the power data belongs to another layout
set total_watts 0.0
set instances 0
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![dict exists $powers $name]} {
    error "drop: $name is not in $power_path"
  }
  lassign [dict get $powers $name] cell watts
  if {$cell ne $master} {
    error "drop: $name is a $master in the layout and a $cell in $power_path"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
  incr instances
}
if {$instances != [dict size $powers]} {
  error "drop: $power_path holds [dict size $powers] instances, the layout $instances"
}
puts "drop: $instances instances, [format %.3f [expr {1000 * $total_watts}]] mW"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set in [open $bumps_path]
set lines [split [read $in] "\n"]
close $in
set net ""
foreach line $lines {
  if {[regexp {^sources\.(\w+) = \[$} $line - net]} {
    set points($net) {}
    continue
  }
  if {$line eq "\]"} {
    set net ""
    continue
  }
  if {$net eq ""} {
    continue
  }
  if {![regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line - x y]} {
    error "drop: unparsed line '$line' in $bumps_path"
  }
  lappend points($net) $x $y
}

# Each feed point becomes a source square as wide as its M9 strap
set volts(VDD) $supply
set volts(VSS) 0.0
foreach net {VDD VSS} {
  if {![info exists points($net)] || [llength $points($net)] == 0} {
    error "drop: $bumps_path gives no $net feed points"
  }
  set out [open [file join $out_dir $net.vsrc] w]
  foreach {x y} $points($net) {
    puts $out "$x, $y, $m9_width, $volts($net)"
  }
  close $out
  puts "drop: $net fed at [expr {[llength $points($net)] / 2}] points"
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file join $out_dir $net.vsrc] \
    -voltage_file [file join $out_dir $net.voltage.csv] \
    -enable_em -em_outfile [file join $out_dir $net.current.csv]
}

# ----------------------------------------------------------------------
# Outline and macros for the maps
# ----------------------------------------------------------------------

set out [open [file join $out_dir layout.tsv] w]
puts $out "kind\tname\tmaster\tx0\ty0\tx1\ty1"
puts $out "die\t-\t-\t[join [die_box] \t]"
foreach inst [insts_of_master fakeram*] {
  puts $out "macro\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t[join [inst_box $inst] \t]"
}
close $out

# Written last, so that its presence marks a finished run
set out [open [file join $out_dir analysis.tsv] w]
puts $out "figure\tvalue"
puts $out "database\t$db_path"
puts $out "instances\t$instances"
puts $out "power_w\t$total_watts"
puts $out "supply_v\t$supply"
puts $out "source_um\t$m9_width"
foreach layer {M8 M9} {
  puts $out "[string tolower $layer]_ohm_sq\t[[[ord::get_db_tech] findLayer $layer] getResistance]"
}
close $out
puts "drop: wrote [file join $out_dir analysis.tsv]"
