# Useful skew for SRAM read registers

# An SRAM's read data arrives about 6.8 ns after its clock at the slow corner,
# and the tree may clock the SRAM later than its read register. Where the
# register has time to spare after it, its clock is delayed by one buffer
# on each leaf net, ahead of the timing repair.
set count 0
foreach pattern [expr {[info exists ::env(USEFUL_SKEW_REGISTERS)] ? $::env(USEFUL_SKEW_REGISTERS) : {}}] {
  set skew_cell $::env(USEFUL_SKEW_CELL)
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "useful_skew: no register matches $pattern"
  }

  # Take the worst slack into and out of the group
  set into 1e9
  set out 1e9
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $into} {
        set into $slack
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $out} {
        set out $slack
      }
    }
  }
  puts [format "useful_skew: %s, %d registers, slack %.3f ns into them and %.3f ns after them" $pattern [llength $cells] $into $out]
  if {$out < $::env(USEFUL_SKEW_SPARE)} {
    puts "useful_skew: $pattern keeps its clock, too little time after it"
    continue
  }

  # Group the clock pins by leaf net and delay each group
  set groups [dict create]
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net pins} $groups {
    insert_buffer -load_pins $pins -buffer_cell $skew_cell \
      -buffer_name useful_skew_$count -net_name useful_skew_net_$count
    incr count
  }
}
puts "useful_skew: $count delay buffers"
estimate_parasitics -placement

# Clock SRAMs a tree level or two earlier where their read data is late and their
# inputs have time to spare: each clock pin moves to a net that feeds its
# leaf buffer
proc worst_setup {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay max] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set block [ord::get_db_block]
set moved 0
set removed 0
foreach pattern [expr {[info exists ::env(USEFUL_SKEW_MACROS)] ? $::env(USEFUL_SKEW_MACROS) : {}}] {
  set macros [get_cells -quiet $pattern]
  if {![llength $macros]} {
    error "useful_skew: no macro matches $pattern"
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set clocks [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_register_clock == 0"]
    set read 1e9
    foreach path [find_timing_paths -from $macro -path_delay max -group_path_count 1] {
      set read [expr {min($read, [get_property $path slack])}]
    }
    set write [worst_setup $inputs]
    puts [format "useful_skew: %s, read slack %.3f ns, input slack %.3f ns" $name $read $write]
    if {$read > $::env(USEFUL_SKEW_READ) || $write < $read + $::env(USEFUL_SKEW_MACRO_SPARE)} {
      continue
    }
    set inst [$block findInst $name]
    set iterms [lmap pin $clocks {$inst findITerm [get_property $pin lib_pin_name]}]

    # Climb from the leaf to the first net with room for the pins, within
    # the fanout limit of the cells, at most two levels up
    set net [[lindex $iterms 0] getNet]
    set target {}
    for {set level 1} {$level <= 2} {incr level} {
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set loads [llength [lsearch -all -not [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
      if {$loads + [llength $iterms] <= $::env(USEFUL_SKEW_FANOUT) && $write >= $read + $level * $::env(USEFUL_SKEW_MACRO_SPARE)} {
        set target $net
        break
      }
    }
    if {$target eq {}} {
      puts "useful_skew: $name keeps its clock, no tree level above it has room"
      continue
    }
    foreach iterm $iterms {
      set leaf [$iterm getNet]
      set kept [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      $iterm disconnect
      $leaf setDoNotTouch $kept
      set kept [$target isDoNotTouch]
      $target setDoNotTouch 0
      $iterm connect $target
      $target setDoNotTouch $kept
      incr moved

      # Take out a leaf buffer that now drives nothing
      set loads [lsearch -all -not [lmap term [$leaf getITerms] {$term isOutputSignal}] 1]
      if {$leaf ne $target && [llength $loads] == 0 && [llength [$leaf getBTerms]] == 0} {
        foreach term [$leaf getITerms] {
          set driver [$term getInst]
          $driver setDoNotTouch 0
          odb::dbInst_destroy $driver
        }
        $leaf setDoNotTouch 0
        odb::dbNet_destroy $leaf
        incr removed
      }
    }
    puts "useful_skew: $name clocked from [$target getName], $level levels up"
  }
}
puts "useful_skew: $moved SRAM clock pins moved up the tree, $removed idle leaf buffers removed"
estimate_parasitics -placement
