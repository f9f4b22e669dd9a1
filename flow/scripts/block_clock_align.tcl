# Align the partitions' registers with the strip's on the core clock
#
# The tree builder balances a partition's clock pin by the longest clock
# tree path of its timing view, which is the partition's symbol-buffer read
# registers: the partition's own tree clocks them about 0.6 ns after its
# other registers, since an SRAM's read data comes 6.8 ns after its clock
# at the slow corner. With placement estimates it put that latest register
# level with the strip's latest (2.43 against 2.44 ns in run T1A), but the
# routed strip's tree is about 0.4 ns slower than its estimate, so the bulk
# of a partition's registers came up to 1.2 ns before the strip's latest
# register at the slow corner (run BT7, flat core skew 1.183 ns). This step
# runs in the routed ECO, on the extracted wires: it puts buffers, marked as
# clock nets, ahead of each partition's clock pin until the partition's
# latest register, its pin's arrival plus the longest clock tree path of its
# slow view, lies within half a buffer of the strip's latest register. The
# strip's tree stays as built, and the repair that follows sees the moved
# arrivals. The new nets have no parasitics until the round's extraction,
# which the next round or the next session measures again. In run T2A each
# partition took one to two buffers (0.43 to 0.53 ns), and the flat core
# skew came to 0.740 ns at the slow corner and 0.637 ns at the fast.

proc align_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read a partition's longest clock tree path from its slow timing view
proc align_tree_delay {cell_name} {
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
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $pin_text -> template values]} {
    error "block_clock_align: $cell_name core_clk has no max_clock_tree_path in $path"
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
  # The latest of the strip's own registers on the core clock, slow corner
  set latest 0.0
  set latest_pin ""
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
  }
  if {$count == 0} {
    error "block_clock_align: no register of the strip on the core clock"
  }
  puts [format "block_clock_align: the strip's latest of %d registers %.3f ns at %s" $count $latest $latest_pin]

  set table [align_tree_delay drx_line]
  set lines 0
  set added 0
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
    set arrival [get_property $pin arrival_max_rise]
    set high [expr {$arrival + [align_lookup $table [get_property $pin slew_max_rise]]}]
    set start_high $high
    set step 0.1
    set cells 0
    while {$high + $step / 2.0 < $latest && $cells < 12} {
      set before [get_property $pin arrival_max_rise]
      set box [$iterm getBBox]
      set dbu [$block getDbUnitsPerMicron]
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
      set step [expr {[get_property $pin arrival_max_rise] - $before}]
      set high [expr {[get_property $pin arrival_max_rise] + [align_lookup $table [get_property $pin slew_max_rise]]}]
      incr cells
      incr added
    }
    puts [format "block_clock_align: %-16s %2d cells, latest register %.3f ns, was %.3f, against %.3f" \
      $name $cells $high $start_high $latest]
  }
  if {$lines != 4} {
    error "block_clock_align: expected four partitions, found $lines"
  }
  return $added
}
