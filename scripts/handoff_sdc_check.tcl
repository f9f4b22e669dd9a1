# Stand-alone SDC check

# Commands that a stand-alone SDC may call, with Tcl's list, which write_sdc uses
set sdc_commands {
  list all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports group_path
  set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_network set_input_delay set_input_transition set_load
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_transition
  set_min_delay set_multicycle_path set_operating_conditions set_output_delay set_propagated_clock
  set_sense set_timing_derate set_units set_wire_load_model
}

# Split a file into top-level commands, each with its first line
proc sdc_statements {text} {
  set statements {}
  set pending ""
  set start 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set start $number
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete $pending] && ![regexp {\\$} $pending]} {
      lappend statements [list $start $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    lappend statements [list $start $pending]
  }
  return $statements
}

# Stand in for one SDC command, refusing an object handle left by a timer
proc sdc_call {name args} {
  foreach word $args {
    if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $word handle]} {
      error "$name holds the object handle $handle of a timer"
    }
  }
  return sdc_object
}

# List what keeps a file from standing alone, one entry a problem
# Each command runs in an interpreter that holds no variable and no command
# but the SDC commands, each of which only returns a token. A variable, a
# source, a proc, expr or any of sign-off's procs therefore fails where it stands.
proc standalone_problems {path} {
  global sdc_commands
  if {![file isfile $path] || ![file readable $path]} {
    return [list "cannot read $path"]
  }
  set file [open $path]
  set text [read $file]
  close $file
  set statements [sdc_statements $text]
  if {![llength $statements]} {
    return [list "$path holds no command"]
  }

  set child [interp create]
  interp eval $child {foreach name [info globals] {unset -nocomplain ::$name}}
  foreach name [interp eval $child {info commands}] {
    interp hide $child $name
  }
  foreach name $sdc_commands {
    interp alias $child $name {} sdc_call $name
  }

  set problems {}
  set clocks 0
  foreach statement $statements {
    lassign $statement line command
    if {[catch {interp invokehidden $child eval $command} message]} {
      lappend problems "line $line: $message"
    } elseif {[string match create_clock* $command]} {
      incr clocks
    }
  }
  interp delete $child
  if {$clocks == 0} {
    lappend problems "$path creates no clock"
  }
  return $problems
}

# Check the files named on the command line
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  set status 0
  if {![llength $argv]} {
    puts "handoff_sdc_check: FAIL no file named"
    exit 1
  }
  foreach path $argv {
    set problems [standalone_problems $path]
    if {[llength $problems]} {
      set status 1
      foreach problem $problems {
        puts "handoff_sdc_check: FAIL $path $problem"
      }
    } else {
      puts "handoff_sdc_check: PASS $path stands alone"
    }
  }
  exit $status
}
