# Useful skew for SRAM read registers on the routed layout
#
# An SRAM's read data comes 6.8 to 7.0 ns after its clock at the slow
# corner, and the routed tree can clock a read register ahead of its SRAM
# (top run T1: u_fft.u_banks.g_bank[1].u_bank.a_rdata[30] clocked 0.066 ns
# before the bank, -0.052 ns in the flow's final views and -0.096 ns at
# sign-off, with 0.55 ns to spare after the register). No repair of the
# data path closes that: the read data leaves the SRAM's pin through one
# buffer and the register's enable gate. This step delays the clock of each
# read register whose input has less than the target slack, by buffers
# ahead of its clock pin alone, as long as the paths that start at the
# register keep at least the target too. The hold repair that follows in
# the same round sees the moved clock.

proc skew_out_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_skew_read_registers {block cell target macro_pattern} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0

  # Keep every delayed clock within the window from the level's earliest
  # register, so that the flat skew of the core clock stays in its limit
  set latest_allowed 1e9
  if {[info exists ::env(ECO_SKEW_WINDOW)]} {
    set earliest 1e9
    foreach pin [all_registers -clock_pins -clock core] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival < $earliest} {
        set earliest $arrival
      }
    }
    set latest_allowed [expr {$earliest + $::env(ECO_SKEW_WINDOW)}]
    puts [format "eco_skew: earliest register %.3f ns, delayed clocks up to %.3f ns" $earliest $latest_allowed]
  }
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    if {![llength $start_cell] || ![string match $macro_pattern [get_property $start_cell ref_name]]} {
      continue
    }
    set inst [get_cells -of_objects $end]
    set name [get_full_name $inst]
    if {[dict exists $seen $name] || ![string match */D [get_full_name $end]]} {
      continue
    }
    dict set seen $name 1
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set slack [get_property $path slack]
    set before $slack
    set cells 0
    while {$slack < $target && $cells < 3} {
      set out [skew_out_slack $inst]
      set step [expr {$cells == 0 ? 0.1 : $step}]
      if {$out - $step < $target || [get_property $clock_pin arrival_max_rise] + $step > $latest_allowed} {
        break
      }
      set db_inst [$block findInst $name]
      set location [$db_inst getLocation]
      set serial 0
      while {[$block findInst eco_skew_$serial] ne "NULL"} {
        incr serial
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $clock_pin]] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_skew_$serial -net_name eco_skew_net_$serial]
      [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
      set step [expr {[get_property $clock_pin arrival_max_rise] - $arrival}]
      set slack [get_property $end slack_max]
      incr cells
    }
    if {$cells > 0} {
      puts [format "eco_skew: %s, %d cells, slack %.3f ns, was %.3f, %.3f ns after it" \
        $name $cells $slack $before [skew_out_slack $inst]]
      incr count $cells
    }
  }
  puts "eco_skew: $count delay cells ahead of SRAM read registers"
  return $count
}
