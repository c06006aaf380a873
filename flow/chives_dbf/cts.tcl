# ----------------------------------------------------------------------
# cts.tcl - clock trees with the SRAMs on the register tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 4_2_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net while the tree
# is built, and each then gets a leaf buffer of its own beside the nearest
# ungated leaf buffer, fed from the same net. A 25 fF SRAM clock pin on a
# register leaf slowed that leaf's edges to 88 ps at the typical corner.
set sram_clocks {}
foreach macro [insts_of_master fakeram*] {
  set iterm [$macro findITerm clk]
  set net [$iterm getNet]
  if {[clock_root $iterm] ne $scan_core_clock} {
    error "flow: [$macro getName] is not clocked by $scan_core_clock"
  }
  lappend sram_clocks $macro [$net getName]
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# A net is an ungated leaf when only buffers and inverters lie between it
# and the clock port
proc ungated_leaf {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of ungated register leaves, with their input nets
set leaf_buffers {}
foreach inst [insts_of_master SDFH*] {
  set net [[$inst findITerm CLK] getNet]
  if {![ungated_leaf $net $scan_core_clock]} {
    continue
  }
  set buffer [[net_driver $net] getInst]
  if {[dict exists $leaf_buffers [$buffer getName]]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  dict set leaf_buffers [$buffer getName] [list $input {*}[inst_center $buffer]]
}

set sram_master [find_master $cts_sram_buffer]
set index 0
foreach {macro original} $sram_clocks {
  set pin [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaf_buffers {
    lassign $leaf input x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $input
      set best_name $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flow: no ungated leaf of $scan_core_clock for [$macro getName]"
  }

  set buffer [odb::dbInst_create [block] $sram_master clkbuf_sram_$index]
  set net [odb::dbNet_create [block] clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "flow: %-40s clock from %s beside %s, %.1f um away" [$macro getName] \
    [$buffer getName] $best_name [um $best_distance]]
  incr index
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > [report_file 5_1_cts_skew.rpt]
report_clock_latency -digits 1 > [report_file 5_1_cts_latency.rpt]
detailed_placement
check_placement

write_stage 5_1_cts
