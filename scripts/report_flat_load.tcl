# Flat load of both levels for the reports

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set unmatched {}
set skipped {}

proc say {text} {
  puts "$::report_name: $text"
}

# Stop on what cannot be read
proc refuse {text} {
  say "ERROR $text"
  exit 2
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    refuse "missing input [expr {$path eq "" ? "(no path given)" : $path}]"
  }
}

# Check the inputs
if {$mode ni {func shift}} {
  refuse "mode $mode is neither func nor shift"
}
set suffix [expr {$mode eq "func" ? "" : "_shift"}]
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/drx_top$suffix.sdc"}]
set line_sdc [expr {[info exists ::env(LINE_SDC)] ? $::env(LINE_SDC) : "constraints/drx_line$suffix.sdc"}]
foreach path [list $::env(TOP_NETLIST) $::env(LINE_NETLIST) $::env(TOP_SPEF) $::env(LINE_SPEF) $top_sdc $line_sdc \
                {*}$::env(LIBS)] {
  need_file $path
}

# Load one corner's libraries
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    refuse "cannot read $lib: $message"
  }
}

# Link the top with the partition's own netlist
say "linking $::env(TOP_NETLIST) with $::env(LINE_NETLIST) ($mode, $corner)"
if {[catch {read_verilog $::env(TOP_NETLIST)} message] || [catch {read_verilog $::env(LINE_NETLIST)} message]} {
  refuse "cannot read a netlist: $message"
}
if {[catch {link_design drx_top} message]} {
  refuse "cannot link drx_top: $message"
}
set partitions {}
foreach cell [get_cells -quiet u_line*] {
  if {[get_property $cell ref_name] eq "drx_line" && [regexp {^u_line(\d+)$} [get_full_name $cell] -> lane]} {
    dict set partitions [get_full_name $cell] $lane
  }
}
if {[dict size $partitions] != 4} {
  refuse "found [dict size $partitions] partitions (u_line0 to u_line3 expected)"
}
foreach instance [dict keys $partitions] {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    refuse "$instance is a black box: $::env(LINE_NETLIST) does not define drx_line"
  }
}
say "linked [llength [get_cells -hierarchical *]] instances, partitions [dict keys $partitions]"

# Read the parasitics, each partition's copy by its path
proc read_parasitics {} {
  foreach instance [dict keys $::partitions] {
    if {[catch {read_spef -path $instance $::env(LINE_SPEF)} message]} {
      refuse "cannot read $::env(LINE_SPEF) for $instance: $message"
    }
  }
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    refuse "cannot read $::env(TOP_SPEF): $message"
  }
}
say "reading $::env(LINE_SPEF) four times and $::env(TOP_SPEF)"
read_parasitics

# Check that every driven net has parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  refuse "cannot read the annotation report"
}

# Leave out tie cells, whose constant nets the extraction may skip
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [string trim $line]
  if {![regexp {^(.*)/[^/]+$} $pin -> instance]} continue
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 1 && [string match -nocase *tie* [get_property $cell ref_name]]} continue
  lappend missing $pin
}
if {[llength $missing] > 0} {
  set listing [open $out/unannotated_${mode}_$corner.txt w]
  puts $listing [join $missing \n]
  close $listing
  refuse "[llength $missing] driven nets without parasitics, first [lindex $missing 0] (see $out/unannotated_${mode}_$corner.txt)"
}
say "every driven net has parasitics"

# Count names that match nothing while the constraints are read
foreach command {get_cells get_pins get_ports get_nets get_clocks} {
  rename $command report_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [report_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args && "-of_objects" ni $args} {
      lappend ::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}

# Read the top's constraints as sign-off does
# The tree is built, so the port budgets count from the measured mean
# arrival, which now includes the partitions' registers.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::HOLD_TEST_CONTROLS 1
}
say "reading $top_sdc"
if {[catch {source $top_sdc} message]} {
  refuse "cannot read $top_sdc: $message"
}

# Read a release's own functional constraints after the top's
if {$mode eq "func" && [info exists ::env(TOP_SDC_FUNC_EXTRA)]} {
  foreach path $::env(TOP_SDC_FUNC_EXTRA) {
    need_file $path
    say "reading $path"
    if {[catch {source $path} message]} {
      refuse "cannot read $path: $message"
    }
  }
}
set_propagated_clock [all_clocks]

# Give each partition copy its own exceptions
# The partition's SDC is read in a separate interpreter, where names gain
# the copy's path and the clock lane becomes laneN. Clocks, derates,
# drivers, loads, port delays and case analysis on ports belong to the
# top's constraints and are skipped. A -from or -to on a partition port is
# moved to -through, because the timer starts no path on an inner pin.
proc in_copy {instance patterns} {
  lmap pattern $patterns { string cat $instance / $pattern }
}

proc copy_lookup {instance command args} {
  set options {}
  set patterns {}
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend options $arg
    } else {
      lappend patterns {*}$arg
    }
  }
  if {$command eq "get_ports"} {
    return [get_pins {*}$options [in_copy $instance $patterns]]
  }
  return [$command {*}$options [in_copy $instance $patterns]]
}

proc copy_clocks {lane args} {
  set names {}
  foreach arg $args {
    if {![string match -* $arg]} {
      foreach name $arg {
        lappend names [expr {$name eq "lane" ? "lane$lane" : $name}]
      }
    }
  }
  return [get_clocks $names]
}

proc all_hierarchical {objects} {
  if {![llength $objects]} {
    return 0
  }
  foreach object $objects {
    if {[catch {get_property $object is_hierarchical} inner] || !$inner} {
      return 0
    }
  }
  return 1
}

proc copy_exception {instance command args} {
  set from {}
  set to {}
  set kept {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if {$arg in {-from -to} && [all_hierarchical [lindex $args $index+1]]} {
      set [string range $arg 1 end] [list -through [lindex $args [incr index]]]
    } else {
      lappend kept $arg
    }
  }
  set first [lsearch -exact $kept -through]
  if {$first < 0} {
    set first [llength $kept]
  }
  set words [list {*}[lrange $kept 0 $first-1] {*}$from {*}[lrange $kept $first end] {*}$to]
  lappend ::applied "$instance: $command"
  $command {*}$words
}

proc copy_case {instance args} {
  if {[all_hierarchical [lindex $args end]]} {
    lappend ::skipped "$instance: set_case_analysis on partition ports"
    return
  }
  set_case_analysis {*}$args
}

proc copy_skip {instance command args} {
  lappend ::skipped "$instance: $command"
  return ""
}

set applied {}
set reading [open $line_sdc]
set line_text [read $reading]
close $reading
dict for {instance lane} $partitions {
  set reader [interp create]
  if {$mode eq "func"} {
    $reader eval {set ::HOLD_TEST_CONTROLS 1}
  }
  foreach command {get_cells get_pins get_ports get_nets} {
    $reader alias $command copy_lookup $instance $command
  }
  $reader alias get_clocks copy_clocks $lane
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
    $reader alias $command copy_exception $instance $command
  }
  $reader alias set_case_analysis copy_case $instance
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                   set_timing_derate set_driving_cell set_load set_input_delay set_output_delay set_input_transition
                   all_inputs all_outputs source} {
    $reader alias $command copy_skip $instance $command
  }
  $reader eval {proc at_mean_arrival {clock} { list -clock $clock }}
  $reader eval {proc mean_clock_arrival {args} { return 0.0 }}
  if {[catch {$reader eval $line_text} message]} {
    refuse "cannot apply $line_sdc to $instance: $message"
  }
  interp delete $reader
}
say "applied [llength $applied] partition exceptions from $line_sdc to the four copies, skipped [llength $skipped] lines that the top's constraints hold"

# Read the parasitics again behind the constraints' loads
read_parasitics

foreach command {get_cells get_pins get_ports get_nets get_clocks} {
  rename $command {}
  rename report_$command $command
}
if {[llength $unmatched]} {
  set listing [open $out/unmatched_${mode}_$corner.txt w]
  puts $listing [join $unmatched \n]
  close $listing
  refuse "[llength $unmatched] constraint names match nothing, first [lindex $unmatched 0] (see $out/unmatched_${mode}_$corner.txt)"
}
say "every constraint name matches"

# Refuse exceptions that the timer dropped
# The timer only warns where an exception names a pin that no path can
# start or end at, so the run's own log is searched for those warnings.
if {[info exists ::env(LOG)]} {
  flush stdout
  set listing [open $::env(LOG)]
  set dropped [lsearch -all -inline -regexp [split [read $listing] \n] {no path can (start|end)|not a valid (start|end)}]
  close $listing
  if {[llength $dropped]} {
    refuse "[llength $dropped] exceptions name pins that no path starts or ends at, first: [lindex $dropped 0]"
  }
  say "no exception was dropped"
}
