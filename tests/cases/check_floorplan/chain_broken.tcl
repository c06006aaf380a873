# The scan input of one register in chain 3 left open
set net [[[block] findBTerm {scan_in[3]}] getNet]
set first ""
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}
