# Stand-alone constraints of one mode

source [file join [file dirname [info script]] handoff_sdc_check.tcl]

proc say {text} {
  puts "handoff_sdc: $text"
}

proc fail {text} {
  puts "handoff_sdc: FAIL $text"
  exit 1
}

proc given {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "the environment sets no $name"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set level [given LEVEL]
set mode [given MODE]
set role [given ROLE]
set out [given OUT]
set as_read [given AS_READ]
set corners [given CORNERS]
set sources [given SDC]
set mode_settings [expr {[info exists ::env(VARS)] ? $::env(VARS) : ""}]

# Load the routed level at every corner
foreach lef [given LEFS] {
  read_lef [readable $lef]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [given LIBS_$corner] {
    read_liberty -corner $corner [readable $lib]
  }
}
read_def [readable [given DEF]]
if {[[ord::get_db_block] getName] ne $level} {
  fail "[given DEF] holds no design named $level"
}

# Compare the written file with the source as sign-off read it
# Both sides go through write_sdc, so the comparison is of the constraints
# that the timer holds and not of the text.
if {$role eq "compare"} {
  if {[catch {read_sdc [readable $out]} message]} {
    fail "$out: $message"
  }
  write_sdc $as_read.reread
  set sides {}
  foreach path [list [readable $as_read] $as_read.reread] {
    set file [open $path]
    lappend sides [lmap line [split [read $file] \n] {
      if {[string match #* $line]} continue
      set line
    }]
    close $file
  }
  lassign $sides expected found
  set differences 0
  foreach want $expected got $found {
    if {$want ne $got} {
      if {[incr differences] <= 5} {
        say "differs: as read '$want', stand-alone '$got'"
      }
    }
  }
  if {$differences} {
    fail "$level $mode: $differences lines of $out differ from the source as read ($as_read)"
  }
  say "PASS $level $mode: $out gives the same [llength $expected] lines of constraints as the source"
  exit 0
}

# Read the wires of each corner for the clock trees
foreach corner $corners {
  read_spef -corner $corner [readable [given SPEF_$corner]]
}

# Give the SDC the mode's variables alone, in Tcl and in the environment
# A variable that only the flow or synthesis sets, such as the synthesis
# margin, is then unset, as when sign-off reads the SDC.
array set kept_env [array get ::env]
array unset ::env
set mode_vars [dict create SIGNOFF_MODE $mode]
foreach setting $mode_settings {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=(.*)$} $setting -> name value]} {
    fail "VARS entry '$setting' is not NAME=VALUE"
  }
  dict set mode_vars $name $value
}
dict for {name value} $mode_vars {
  set ::env($name) $value
  set ::$name $value
}

# Count the port budgets from the routed clock trees
set ::clock_tree_built 1

# Wrap the object commands, so that each result keeps the words that made it
namespace eval ::handoff {
  variable texts [dict create]
  variable records {}
}
set object_commands {get_cells get_clocks get_lib_cells get_nets get_pins get_ports all_clocks all_inputs all_outputs all_registers}
foreach name $object_commands {
  rename ::$name ::handoff::real_$name
  proc ::$name args [string map [list NAME $name] {
    set result [uplevel 1 [linsert $args 0 ::handoff::real_NAME]]
    if {$result ne ""} {
      dict set ::handoff::texts $result "\[[join [concat NAME [::handoff::words $args]] " "]\]"
    }
    return $result
  }]
}

# Wrap the constraint commands, keeping each call made from the file itself
foreach name $sdc_commands {
  if {$name in $object_commands || $name eq "list" || [info commands ::$name] eq ""} {
    continue
  }
  rename ::$name ::handoff::real_$name
  proc ::$name args [string map [list NAME $name] {
    if {[info level] == 1} {
      lappend ::handoff::records [join [concat NAME [::handoff::words $args]] " "]
    }
    uplevel 1 [linsert $args 0 ::handoff::real_NAME]
  }]
}

# Write objects by name, and plain words as they stand
proc ::handoff::words {words} {
  lmap word $words {::handoff::word $word}
}

proc ::handoff::word {word} {
  variable texts
  if {[dict exists $texts $word]} {
    return [dict get $texts $word]
  }
  if {[string is list $word] && [llength $word] > 0} {
    set types {}
    foreach item $word {
      if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} {
        set types {}
        break
      }
      lappend types $type
    }
    set types [lsort -unique $types]
    if {[llength $types] == 1} {
      return [objects_by_name $types $word]
    }
    if {[regexp {^[-+A-Za-z0-9_.:/]+$} $word]} {
      return $word
    }
    set flat [join $word " "]
    if {[llength $flat] == [llength $word] && ![regexp {[{}\\"]} $flat]} {
      return "{$flat}"
    }
  }
  return [list $word]
}

proc ::handoff::objects_by_name {type objects} {
  switch $type {
    Pin {set command get_pins}
    Port {set command get_ports}
    Instance {set command get_cells}
    Net {set command get_nets}
    Clock {set command get_clocks}
    default {error "cannot name an object of type $type"}
  }
  set names [lmap object $objects {
    expr {$type eq "Clock" ? [sta::get_name $object] : [sta::get_full_name $object]}
  }]
  return "\[$command {[join $names " "]}\]"
}

# Part a source file into sections, each a comment block and the commands
# under it
proc sections_of {path} {
  set file [open [readable $path]]
  set lines [split [read $file] \n]
  close $file
  set sections {}
  set comments {}
  set statements {}
  set pending ""
  set number 0
  foreach line $lines {
    incr number
    if {$pending eq "" && [regexp {^\s*#} $line]} {
      if {[llength $statements]} {
        lappend sections [list $comments $statements]
        set comments {}
        set statements {}
      }
      lappend comments [string trim $line]
      continue
    }
    if {$pending eq "" && [string trim $line] eq ""} {
      if {[llength $comments] || [llength $statements]} {
        lappend sections [list $comments $statements]
      }
      set comments {}
      set statements {}
      continue
    }
    if {$pending eq ""} {
      set start $number
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete $pending]} {
      lappend statements [list $start $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    fail "$path: the command from line $start never closes"
  }
  if {[llength $comments] || [llength $statements]} {
    lappend sections [list $comments $statements]
  }
  return $sections
}

# Replay each source file, section by section
set body {}
set title ""
foreach path $sources {
  foreach section [sections_of $path] {
    lassign $section comments statements
    if {$title eq "" && [llength $comments]} {
      set title [lindex $comments 0]
    }
    set ::handoff::records {}
    foreach statement $statements {
      lassign $statement line command
      if {[catch {uplevel #0 $command} message]} {
        fail "$path line $line: $message"
      }
    }
    if {![llength $::handoff::records]} {
      continue
    }
    lappend body {*}$comments {*}$::handoff::records ""
    if {[lsearch -glob $::handoff::records create_clock*] >= 0 && [lsearch -glob $body set_propagated_clock*] < 0} {
      lappend body "# Time the built clock trees, as sign-off does" "set_propagated_clock \[all_clocks\]" ""
    }
  }
}
array unset ::env
array set ::env [array get kept_env]

# Keep the constraints as the timer read them, for the comparison
write_sdc $as_read

# Note the reference pins, with their own arrival beside the mean
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict get $pins $::clock_arrival::chosen($key)]
  set figures [lmap corner $corners {
    format "%s %.3f ns, mean %.3f ns" $corner [sta::time_sta_ui [dict get $arrivals $corner]] \
      [sta::time_sta_ui [dict get $means $corner]]
  }]
  lappend notes "#   $clock: $label" "#     ([join $figures {; }])"
}

# Write the file and check that it stands alone
set header [list $title \
  "# Stand-alone copy of [join $sources {, }] for mode $mode, written by scripts/handoff_sdc.tcl" \
  "# with [join [lmap {name value} $mode_vars {string cat $name=$value}] {, }]."]
if {[llength $notes]} {
  lappend header \
    "# Port budgets count from the mean clock arrival at the registers, as in sign-off. The reference" \
    "# pin of each clock is the register nearest that mean at [join $corners { and }] together, on the" \
    "# flow's extraction. Sign-off, one corner a run, may pick another register near the same mean." \
    "# Each reference pin's own arrival and the mean, at each corner:" \
    {*}$notes
}
set file [open $out w]
puts $file [join [concat $header [list ""] $body] \n]
close $file
set problems [standalone_problems $out]
foreach problem $problems {
  say "FAIL $out $problem"
}
if {[llength $problems]} {
  exit 1
}
say "PASS $level $mode: $out stands alone ([llength [split [string trim [join $body \n]] \n]] lines)"
