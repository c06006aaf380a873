# ----------------------------------------------------------------------
# scan.tcl - scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and ICGs
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[$master findMTerm A] ne "NULL" && [llength [$master getMTerms]] <= 5} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A register whose data comes from a register of another clock is the
# first stage of a synchronizer. The source is traced back through buffers
# and inverters, since a flop with only QN reaches its load through one.
proc is_sync_first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[is_register [$source getMaster]]} {
      return [expr {[clock_root [$source findITerm CLK]] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "flow: no master $name"
}

proc scan_swap {} {
  set scan_enable [[block] findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "flow: scan_en has no net"
  }

  set swapped 0
  set kept    [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
      continue
    }
    set master_name [$master getName]
    set root [clock_root [$inst findITerm CLK]]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      dict incr kept "$master_name on $root"
      continue
    }
    if {$root ni [list $::scan_core_clock $::scan_ring_clock]} {
      dict incr kept "$master_name on $root"
      continue
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create [block] [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    incr swapped
  }

  flow_metric scan_flops $swapped

  # Clock gates that synthesis inferred from register enables come with
  # their test enable tied low; scan_en holds them open in shift, as it
  # holds the clk_gate wrapper's. A tie cell left without a load goes.
  set joined 0
  foreach inst [[block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq $scan_enable} {
      continue
    }
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "flow: the test enable of clock gate [$inst getName] is neither scan_en nor tied low"
    }
    $iterm disconnect
    $iterm connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
    incr joined
  }
  flow_metric gate_test_enables $joined
  set total_kept 0
  dict for {kind count} $kept {
    puts "flow: not on a chain: $count x $kind"
    incr total_kept $count
  }
  flow_metric scan_registers_kept $total_kept
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half of a strip and down its east half, so that a chain
# starts and ends near its ports on the south edge
proc serpentine {insts} {
  set items {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend items [list $inst $x $y]
  }
  set by_x  [lsort -integer -index 1 $items]
  set half  [expr {[llength $by_x] / 2}]
  set west  [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east  [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low: drop the tie and drive the port from the
# last register of its chain
proc drive_scan_out {name qn_net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads 0
        foreach other [[$iterm getNet] getITerms] {
          if {$other ne $iterm} {
            incr loads
          }
        }
        $iterm disconnect
        if {$loads == 0} {
          odb::dbInst_destroy $inst
        }
      }
    }
    # Synthesis may reuse the tied port net as a constant for other loads
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } else {
      $old rename "[string map {[ _ ] {}} $name]_tie"
    }
  }
  $bterm connect $qn_net
}

proc stitch_chain {index order} {
  # A chain must not end on a synchronizer's first stage
  set last [lindex $order end]
  if {[llength $order] > 1 && [is_sync_first_stage $last [clock_root [$last findITerm CLK]]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }

  set previous [port_net scan_in\[$index\]]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]__scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out scan_out\[$index\] $previous
  return [llength $order]
}

proc scan_stitch {} {
  set core {}
  set ring {}
  foreach inst [insts_of_master SDFH*] {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq $::scan_core_clock} {
      lappend core $inst
    } elseif {$root eq $::scan_ring_clock} {
      lappend ring $inst
    } else {
      error "flow: scan flop [$inst getName] is clocked by '$root'"
    }
  }

  # Core chains in strips of equal count, west to east
  set items {}
  foreach inst $core {
    lappend items [list $inst [lindex [inst_center $inst] 0]]
  }
  set items [lsort -integer -index 1 $items]
  set count [llength $items]
  set lengths {}
  for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $::scan_core_chains - 1}]
    set strip {}
    foreach item [lrange $items $first $last] {
      lappend strip [lindex $item 0]
    }
    lappend lengths [stitch_chain $chain [serpentine $strip]]
  }
  lappend lengths [stitch_chain $::scan_ring_chain [serpentine $ring]]

  set out [open [report_file scan_chains.txt] w]
  puts $out [format "%-6s %-9s %s" chain clock length]
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    set clock [expr {$chain == $::scan_ring_chain ? $::scan_ring_clock : $::scan_core_clock}]
    puts $out [format "%-6d %-9s %d" $chain $clock [lindex $lengths $chain]]
    flow_metric scan_chain_${chain}_length [lindex $lengths $chain]
  }
  close $out
}
