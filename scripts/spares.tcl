# Spare flip-flops by their clock pin
# A spare keeps its spare_ name once an ECO uses it, so the name says nothing. A spare
# flip-flop is one whose clock pin is on a net driven by a tie cell.

# Return the names of the nets driven by a tie cell, as a dict
proc tie_nets {block} {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set ties [[$iterm getNet] getName] 1
      }
    }
  }
  return $ties
}

proc spare_flop {inst ties} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  return [dict exists $ties [[$clock getNet] getName]]
}
