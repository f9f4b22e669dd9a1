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

# Hang clock pins on another tree net, and give back the nets they left
proc move_clock_pins {iterms target} {
  set leaves {}
  foreach iterm $iterms {
    set leaf [$iterm getNet]
    lappend leaves $leaf
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $iterm disconnect
    $leaf setDoNotTouch $kept
    set kept [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $kept
  }
  return $leaves
}

# Take out leaf buffers that now drive nothing
proc remove_idle_leaves {leaves target} {
  set removed 0
  foreach leaf [lsort -unique $leaves] {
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
  return $removed
}

# Find the clock's earliest register, SRAMs and hardened blocks left out
proc register_window {clock} {
  set earliest 1e9
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_name [get_property $cell liberty_cell]]]
    if {[get_property [get_property $cell liberty_cell] is_memory] || ($master ne "NULL" && [$master isBlock])} {
      continue
    }
    if {[lsearch [lmap other [get_property $pin clocks] {get_name $other}] $clock] < 0} {
      continue
    }
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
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
    # the fanout limit of the cells, at most two levels up, and no earlier
    # than the window before the clock's earliest register, less a guard
    set net [[lindex $iterms 0] getNet]
    set target {}
    set bound ""
    if {[info exists ::env(USEFUL_SKEW_WINDOW)]} {
      set clock [get_name [lindex [get_property [lindex $clocks 0] clocks] 0]]
      set bound [expr {[register_window $clock] - $::env(USEFUL_SKEW_WINDOW) + $::env(USEFUL_SKEW_GUARD)}]
    }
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
      if {$bound ne ""} {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || $source eq ""} {
          break
        }
        set arrival [get_property [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] arrival_max_rise]
        if {$arrival < $bound} {
          puts [format "useful_skew: %s stops below %s, which switches at %.3f ns, before the window's %.3f ns" \
            $name [$net getName] $arrival $bound]
          break
        }
      }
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
    set leaves [move_clock_pins $iterms $target]
    incr moved [llength $iterms]
    incr removed [remove_idle_leaves $leaves $target]
    puts "useful_skew: $name clocked from [$target getName], $level levels up"
  }
}

# Clock SRAMs earlier where their inputs need hold. Each clock pin climbs
# through the tree's buffers and inverters to a net of the same polarity
# whose arrival covers the hold need, or to the earliest one that keeps the
# pin within the window before the clock's earliest register, less a guard
# for the arrivals' drift after routing, and within the inputs' setup slack.
foreach pattern [expr {[info exists ::env(USEFUL_SKEW_HOLD_MACROS)] ? $::env(USEFUL_SKEW_HOLD_MACROS) : {}}] {
  set macros [get_cells -quiet $pattern]
  if {![llength $macros]} {
    error "useful_skew: no macro matches $pattern"
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins -of_objects $macro -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "useful_skew: $name has [llength $clock_pin] clock pins, not one"
    }
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_register_clock == 0"]

    # Measure the hold need, the setup room and the window
    set hold 1e9
    foreach pin $inputs {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
    set need [expr {$::env(HOLD_SLACK_MARGIN) - $hold}]
    set setup [expr {[worst_setup $inputs] - $::env(SETUP_SLACK_MARGIN)}]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set arrival [get_property $clock_pin arrival_max_rise]
    set earliest [register_window $clock]
    set bound [expr {$earliest - $::env(USEFUL_SKEW_WINDOW) + $::env(USEFUL_SKEW_GUARD)}]
    set limit [expr {min($arrival - $bound, $setup)}]
    puts [format "useful_skew: %s, hold need %.3f ns, setup room %.3f ns, clock at %.3f ns, earliest register at %.3f ns" \
      $name $need $setup $arrival $earliest]
    if {$need <= 0} {
      puts "useful_skew: $name keeps its clock, no hold need"
      continue
    }

    # List the tree nets above the leaf that have its polarity and room
    set inst [$block findInst $name]
    set iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
    set net [$iterm getNet]
    set inverted 0
    set candidates {}
    for {set level 1} {$level <= $::env(USEFUL_SKEW_LEVELS)} {incr level} {
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq {}} {
        break
      }
      set cell [[[$driver getInst] getMaster] getName]
      if {[string match sg13g2_inv_* $cell]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match sg13g2_buf_* $cell]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$inverted} {
        continue
      }
      set source {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
      if {$source eq {}} {
        break
      }
      set loads [llength [lsearch -all -not [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
      set gain [expr {$arrival - [get_property $source arrival_max_rise]}]
      puts [format "useful_skew:   %d levels up, %s, %d loads, %.3f ns earlier" $level [$net getName] $loads $gain]
      if {$loads < $::env(USEFUL_SKEW_FANOUT)} {
        lappend candidates [list $net $level $gain]
      }
    }

    # Take the lowest net that covers the need, else the earliest allowed.
    # The net above it, through a delay buffer, may come closer to the need.
    set choice {}
    set above {}
    foreach candidate $candidates {
      if {[lindex $candidate 2] > $limit} {
        set above $candidate
        break
      }
      set choice $candidate
      if {[lindex $candidate 2] >= $need} {
        break
      }
    }
    if {$choice eq {}} {
      puts "useful_skew: $name keeps its clock, no tree net within [format %.3f $limit] ns"
      continue
    }
    lassign $choice target level gain

    # Move the pin, and move it back if the wire to it leaves the window
    set leaves [move_clock_pins [list $iterm] $target]
    estimate_parasitics -placement
    set now [get_property $clock_pin arrival_max_rise]
    if {$now < $bound} {
      move_clock_pins [list $iterm] [lindex $leaves 0]
      estimate_parasitics -placement
      puts [format "useful_skew: %s keeps its clock, from %s it would arrive at %.3f ns" $name [$target getName] $now]
      continue
    }

    # Try the net above through each delay cell, and keep the earliest
    # arrival inside the window
    if {$above ne {} && [$iterm getNet] eq $target && $arrival - $now < $need} {
      lassign $above higher higher_level
      move_clock_pins [list $iterm] $higher
      insert_buffer -load_pins [list [get_full_name $clock_pin]] -buffer_cell [lindex $::env(USEFUL_SKEW_HOLD_CELLS) 0] \
        -buffer_name useful_skew_hold_$count -net_name useful_skew_hold_net_$count
      set buffer {}
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set buffer [$term getInst]
        }
      }
      puts "useful_skew:   inserted [$buffer getName] on [[$iterm getNet] getName]"
      incr count
      set best {}
      foreach cell $::env(USEFUL_SKEW_HOLD_CELLS) {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set buffered [get_property $clock_pin arrival_max_rise]
        puts [format "useful_skew:   %s through %s, at %.3f ns" [$higher getName] $cell $buffered]
        if {$buffered >= $bound && $buffered < $now && $arrival - $buffered <= $setup
            && ($best eq {} || $buffered < [lindex $best 1])} {
          set best [list $cell $buffered]
        }
      }
      if {$best ne {}} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set target $higher
        set level "$higher_level levels up and one [lindex $best 0]"
      } else {
        set buffer_net [$iterm getNet]
        move_clock_pins [list $iterm] $target
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        set level "$level levels up"
      }
      estimate_parasitics -placement
      set now [get_property $clock_pin arrival_max_rise]
    } else {
      set level "$level levels up"
    }
    incr moved
    incr removed [remove_idle_leaves $leaves $target]
    puts [format "useful_skew: %s clocked from %s, %s, now at %.3f ns, %.3f ns earlier" \
      $name [$target getName] $level $now [expr {$arrival - $now}]]
  }
}

puts "useful_skew: $moved SRAM clock pins moved up the tree, $removed idle leaf buffers removed"
estimate_parasitics -placement
