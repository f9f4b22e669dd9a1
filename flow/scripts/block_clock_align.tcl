# Align the partitions' registers with the strip's on the core clock
#
# The tree builder balances a partition's clock pin by the longest clock
# tree path of its timing view, which is the partition's symbol-buffer read
# registers. With placement estimates that suits the strip, but its routed
# tree is about 0.4 ns slower than the estimate (run BT7, flat core skew
# 1.183 ns). This step runs in the routed ECO, on the extracted wires, and
# puts buffers, marked as clock nets, ahead of each partition's clock pin.
#
# A partition's registers lie between its pin's arrival plus the shortest
# and plus the longest clock tree path of its slow view, about 0.33 ns
# apart. Buffers are added until that window stands in the middle of the
# strip's registers, within half a step. Aligning the partition's latest
# register with the strip's latest, as release 1.1 did, followed the SRAM
# read registers that the ECO delays on purpose: their clocks end up to
# 0.7 ns after the strip's bulk, and the partitions came to lie wholly
# above the strip's bulk (flat core skew 0.805 ns at the slow corner, run
# BT10). The strip's tree stays as built, and the repair that follows sees
# the moved arrivals. The new nets have no parasitics until the round's
# extraction, which the next round measures again.

proc align_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read one clock tree path table of a partition from its slow timing view
proc align_tree_delay {cell_name kind} {
  set library [get_property [lindex [get_lib_cells */$cell_name] 0] library]
  set path [get_property $library filename]
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "cell (\"$cell_name\")" $text]
  if {$start < 0} {
    set start [string first "cell ($cell_name)" $text]
  }
  set start [string first {pin("core_clk")} $text $start]
  if {$start < 0} {
    error "block_clock_align: no core_clk pin of $cell_name in $path"
  }
  set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  if {![regexp [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind] $pin_text -> template values]} {
    error "block_clock_align: $cell_name core_clk has no ${kind}_clock_tree_path in $path"
  }
  if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index]} {
    error "block_clock_align: no template $template in $path"
  }
  return [list [split $index ,] [split $values ,]]
}

proc align_lookup {table slew} {
  lassign $table xs ys
  set last [expr {[llength $xs] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
}

proc align_block_clocks {block align_cell} {
  # The strip's own registers on the core clock, slow corner
  set earliest 1e9
  set latest 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock core] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    incr count
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "block_clock_align: no register of the strip on the core clock"
  }
  puts [format "block_clock_align: the strip's %d registers from %.3f ns at %s to %.3f ns at %s" \
    $count $earliest $earliest_pin $latest $latest_pin]

  set short_table [align_tree_delay drx_line min]
  set long_table [align_tree_delay drx_line max]
  set lines 0
  set added 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "drx_line"} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "block_clock_align: [$inst getName] has no clock net on core_clk"
    }
    incr lines
    set name [align_pin_name $iterm]
    set pin [get_pins $name]

    # Add buffers while the room above the partition's window exceeds the
    # room below it by more than one step
    set step 0.1
    set cells 0
    while {1} {
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      set low [expr {$arrival + [align_lookup $short_table $slew]}]
      set high [expr {$arrival + [align_lookup $long_table $slew]}]
      if {$cells == 0} {
        set start_low $low
        set start_high $high
      }
      if {($latest - $high) - ($low - $earliest) <= $step || $cells >= 12} {
        break
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMax] / double($dbu) + 6.0}]
      set serial 0
      while {[$block findInst clk_align_[$inst getName]_$serial] ne "NULL"} {
        incr serial
      }
      set buffer [insert_buffer -buffer_cell $align_cell -load_pins [list $name] -location [list $x $y] \
        -buffer_name clk_align_[$inst getName]_$serial -net_name clk_align_[$inst getName]_net_$serial]
      set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
      $net setSigType CLOCK
      set step [expr {[get_property $pin arrival_max_rise] - $arrival}]
      incr cells
      incr added
    }
    puts [format "block_clock_align: %-16s %2d cells, registers %.3f to %.3f ns, were %.3f to %.3f, span with the strip %.3f" \
      $name $cells $low $high $start_low $start_high [expr {max($high, $latest) - min($low, $earliest)}]]
  }
  if {$lines != 4} {
    error "block_clock_align: expected four partitions, found $lines"
  }
  return $added
}
