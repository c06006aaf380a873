# ----------------------------------------------------------------------
# chip_floorplan.tcl - slice abstract placed in a chip floorplan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] chip_common.tcl]

set slice_lef [chip_env CHIP_SLICE_LEF]
set netlist   [chip_env CHIP_NETLIST]
set out_dir   [chip_env CHIP_OUT]
file mkdir $out_dir

set_thread_count [chip_env CHIP_THREADS]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $slice_lef
read_verilog $netlist
link_design chip_top

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The die leaves a ring of chip rows around the slice, which is placed in
# R0 because its straps sit on the bump grid only that way up
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set slice  [$block findInst u_slice]
if {$slice eq "NULL"} {
  error "chip: the netlist has no u_slice"
}
set master [$slice getMaster]
set slice_width  [expr {double([$master getWidth]) / $units}]
set slice_height [expr {double([$master getHeight]) / $units}]
set margin 20.0
set ring   10.0
set die_width  [expr {$slice_width + 2 * $margin}]
set die_height [expr {$slice_height + 2 * $margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $ring $ring [expr {$die_width - $ring}] [expr {$die_height - $ring}]] \
  -site asap7sc7p5t
place_inst -name u_slice -location [list $margin $margin] -orientation R0 -status FIRM

set box [$slice getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]

# ----------------------------------------------------------------------
# Pins by side and layer
# ----------------------------------------------------------------------

# Every signal pin must touch the slice outline on the side of its
# interface. The supply pins are straps over the whole slice.
proc interface_side {port} {
  switch -regexp -- $port {
    {^dlb_in_}                                 { return West }
    {^dlb_out_}                                { return East }
    {^(smp|ld)_}                               { return North }
    {^(bm|ring|tap)_}                          { return South }
    {^(core_clk|core_rst_n)$}                  { return South }
    {^(scan_in|scan_out|scan_en|test_mode)}    { return South }
    {^(VDD|VSS)$}                              { return Over }
  }
  error "chip: slice pin $port belongs to no interface"
}

proc interface_name {port} {
  regsub {\[\d+\]$} $port {} name
  return $name
}

set counts   {}
set groups   {}
set faults   0
set signals  0
foreach iterm [$slice getITerms] {
  set mterm [$iterm getMTerm]
  set port  [$mterm getName]
  set want  [interface_side $port]
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set left   [expr {[$shape xMin] + $x0}]
      set right  [expr {[$shape xMax] + $x0}]
      set bottom [expr {[$shape yMin] + $y0}]
      set top    [expr {[$shape yMax] + $y0}]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set side Over
      } elseif {$left == $x0} {
        set side West
      } elseif {$right == $x1} {
        set side East
      } elseif {$bottom == $y0} {
        set side South
      } elseif {$top == $y1} {
        set side North
      } else {
        set side Over
      }
      lappend found [list $side $layer]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 0} {
    error "chip: slice pin $port has no shape"
  }
  foreach place $found {
    dict incr counts $place
  }
  set sides [lsort -unique [lmap place $found {lindex $place 0}]]
  if {$want ne "Over"} {
    incr signals
    if {[llength $found] != 1} {
      puts "FAIL slice pin $port has shapes on [join $found {, }]"
      incr faults
    }
  }
  if {$sides ne $want} {
    puts "FAIL slice pin $port is on $sides, its interface is on $want"
    incr faults
  }
  set name [interface_name $port]
  dict lappend groups $name $found
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open [file join $out_dir chip_pins.txt] w]
puts $report "== chip floorplan"
puts $report [format "die %.1f x %.1f um, slice %.1f x %.1f um at (%.1f, %.1f) in [$slice getOrient], [$slice getPlacementStatus]" \
  $die_width $die_height $slice_width $slice_height $margin $margin]
puts $report "[llength [$slice getITerms]] slice pins, $signals of them signal pins"
puts $report ""

puts $report "== pins by side and layer"
puts $report [format "%-6s %-6s %6s" Side Layer Pins]
foreach side {North South West East Over} {
  foreach place [lsort [dict keys $counts]] {
    if {[lindex $place 0] eq $side} {
      puts $report [format "%-6s %-6s %6d" $side [lindex $place 1] [dict get $counts $place]]
    }
  }
}
puts $report ""

puts $report "== pins by interface"
puts $report [format "%-16s %6s %-6s %-10s %-6s" Port Pins Side Layers Wanted]
foreach name [lsort [dict keys $groups]] {
  set places [concat {*}[dict get $groups $name]]
  set sides  [lsort -unique [lmap place $places {lindex $place 0}]]
  set layers [lsort -unique [lmap place $places {lindex $place 1}]]
  set want   [interface_side $name]
  puts $report [format "%-16s %6d %-6s %-10s %-6s" $name [llength [dict get $groups $name]] \
    [join $sides ,] [join $layers ,] $want]
}
puts $report ""
puts $report [expr {$faults == 0 ? "chip_pins: PASS" : "chip_pins: FAIL, $faults faults"}]
close $report

if {$faults > 0} {
  error "chip: $faults slice pins are off their interface's side"
}
puts "chip: wrote [file join $out_dir chip_pins.txt]"
