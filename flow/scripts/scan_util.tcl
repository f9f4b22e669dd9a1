# Scan helpers

# Remove a tie cell that drives nothing any more, with its net
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
