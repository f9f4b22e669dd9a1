# Clock gates

set block [ord::get_db_block]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Follow a net forward through buffers to the registers it clocks
proc count_clocked {net depth} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && $depth < 16} {
          incr count [count_clocked [$out getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

# Check that scan shift opens every gate
set gates 0
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  if {[[$inst findITerm SCE] getNet] ne $enable_net} {
    puts "clock_gates: [$inst getName] SCE is not on $::env(SCAN_ENABLE)"
    incr faults
  }
  set gated [[$inst findITerm GCLK] getNet]
  set registers [expr {$gated eq "NULL" ? 0 : [count_clocked $gated 0]}]
  puts "clock_gates: [$inst getName] gates $registers registers"
}
puts "clock_gates: $gates gates, $faults without the scan enable"
if {$faults > 0} {
  error "clock_gates: $faults gates are not opened by $::env(SCAN_ENABLE)"
}
