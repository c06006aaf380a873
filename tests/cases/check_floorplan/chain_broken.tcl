# The scan input of one register in chain 3 left open. Timing-driven
# placement may have put buffers or inverters behind the port, so those
# are followed.
set net [[[block] findBTerm {scan_in[3]}] getNet]
set first ""
for {set depth 0} {$depth < 8 && $first eq ""} {incr depth} {
  set buffer ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "SI"} {
      set first [$iterm getInst]
    } elseif {$name eq "A" && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$first eq "" && $buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  }
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}
