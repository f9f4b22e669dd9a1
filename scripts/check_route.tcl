# Routed-layout check

set failures {}

# Report one item, and count it as a failure unless it passes
proc item {name ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "check_route: PASS $name: $text"
  } else {
    puts "check_route: FAIL $name: $text"
    lappend failures $name
  }
}

# Stop on an input that cannot be read, after saying which
proc give_up {what detail} {
  upvar #0 failures failures
  puts "check_route: FAIL $what: $detail"
  puts "check_route: FAIL ([join [concat $failures [list "cannot read $what"]] {, }])"
  exit 1
}

# Fetch a setting that the environment must give
proc given {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up $name "the environment sets no $name"
  }
  return $::env($name)
}

# Refuse a file that is absent or unreadable
proc readable {name path} {
  if {![file isfile $path] || ![file readable $path]} {
    give_up $name "cannot read $path"
  }
  return $path
}

# Read the whole file that a setting names
proc text_of {name} {
  set path [readable $name [given $name]]
  if {[catch {open $path} file]} {
    give_up $name $file
  }
  set text [read $file]
  close $file
  return $text
}

# Shorten a list for the item's line
proc first_few {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

set level [given LEVEL]
set out [given OUT]
file mkdir $out
puts "check_route: $level from [given DEF]"

# Read the timing views of both corners
set libraries {}
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach lib [given $variable] {
    set known [lmap library [get_libs -quiet *] {get_name $library}]
    if {[catch {read_liberty [readable $variable $lib]} message]} {
      give_up $variable "$lib: $message"
    }
    foreach library [get_libs -quiet *] {
      if {[get_name $library] ni $known} {
        dict lappend libraries $corner [get_name $library]
      }
    }
  }
}

# Load the routed layout
foreach lef [given LEFS] {
  if {[catch {read_lef [readable LEFS $lef]} message]} {
    give_up LEFS "$lef: $message"
  }
}
if {[catch {read_def [readable DEF [given DEF]]} message]} {
  give_up DEF $message
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up DEF "the DEF holds no design named $level"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Read the core outline from the flow's settings
set core_area ""
foreach line [split [text_of CONFIG] \n] {
  regexp {^export\s+CORE_AREA\s*:?=\s*(.*)$} $line -> core_area
}
if {[llength $core_area] != 4} {
  give_up CONFIG "[given CONFIG] sets no CORE_AREA of four numbers"
}
lassign [lmap value $core_area {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1

# Check the macros' status, outline, overlap, grid and orientation
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set first_row [lindex [$block getRows] 0]
if {$first_row eq ""} {
  give_up DEF "the DEF has no rows"
}
set site_width [[$first_row getSite] getWidth]
set row_x [lindex [$first_row getOrigin] 0]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  set problems {}
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend problems "status [$macro getPlacementStatus]"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend problems "outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0 || ($x - $row_x) % $site_width != 0} {
    lappend problems "off the grid at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend problems "turned [$macro getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "over [string map {\\ {}} [$other getName]]"
    }
  }
  if {[llength $problems] > 0} {
    lappend illegal "$name ([join $problems {; }])"
  }
}
item macros [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] illegal[expr {[llength $illegal] ? ": [first_few $illegal]" : ""}]"

# Check that every supply pin reaches a supply net of its kind
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
set supply_nets {}
set bare_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    if {[llength [$net getSWires]] == 0} {
      lappend bare_nets [$net getName]
    }
  }
}
item supply [expr {[llength $open_pins] == 0 && [llength $supply_nets] > 0 && [llength $bare_nets] == 0}] \
  "[llength $open_pins] of $supply_pins supply pins open or on the wrong net[expr {[llength $open_pins] ? " ([first_few $open_pins])" : ""}],\
 supply nets [join $supply_nets { }], [llength $bare_nets] without special wiring[expr {[llength $bare_nets] ? " ([join $bare_nets { }])" : ""}]"

# Gather each signal net's wiring, as boxes, from the DEF's net section
# Segments and vias are widened by half their layer's width. Layers are not
# compared later, so a wire that passes over a pin on another layer counts
# as reaching it.
set half_width {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set half_width [$layer getName] [expr {[$layer getWidth] / 2}]
  }
}
set wiring {}
set def_file [open [given DEF]]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    set routing 0
  }
  set words [regexp -all -inline {\S+} $line]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {ROUTED FIXED COVER NOSHIELD NEW}} {
      set routing 1
      set margin [expr {[dict exists $half_width [lindex $words $index+1]] ? [dict get $half_width [lindex $words $index+1]] : 0}]
      set previous {}
      incr index
    } elseif {!$routing} {
      continue
    } elseif {$word eq "("} {
      lassign [lrange $words $index+1 $index+2] x y
      if {$x eq "*"} {
        set x [lindex $previous 0]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      }
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous x0 y0
      dict lappend wiring $net_name [list [expr {min($x0, $x) - $margin}] [expr {min($y0, $y) - $margin}] \
        [expr {max($x0, $x) + $margin}] [expr {max($y0, $y) + $margin}]]
      set previous [list $x $y]
      set index [lsearch -start $index $words ")"]
    } elseif {$word eq "RECT" && [lindex $words $index+1] eq "("} {
      lassign [lrange $words $index+2 $index+5] left bottom right top
      lassign $previous x y
      dict lappend wiring $net_name [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      set index [expr {$index + 6}]
    }
  }
}
close $def_file

# Check that every driven and loaded signal net is wired to all its pins
set routed 0
set unrouted {}
set unreached {}
set checked_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT {incr drivers}
      OUTPUT {incr loads}
      INOUT {incr drivers; incr loads}
    }
    lappend pins "port [$bterm getName]" [$bterm getBBox]
  }
  if {$drivers == 0 || $loads == 0} {
    continue
  }
  if {[$net getWire] eq "NULL" || ![dict exists $wiring [$net getName]]} {
    lappend unrouted [string map {\\ {}} [$net getName]]
    continue
  }
  incr routed
  set boxes [dict get $wiring [$net getName]]
  foreach {pin pin_box} $pins {
    incr checked_pins
    set x0 [$pin_box xMin]
    set y0 [$pin_box yMin]
    set x1 [$pin_box xMax]
    set y1 [$pin_box yMax]
    set reached 0
    foreach box $boxes {
      lassign $box left bottom right top
      if {$left <= $x1 && $x0 <= $right && $bottom <= $y1 && $y0 <= $top} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend unreached [string map {\\ {}} $pin]
    }
  }
}
item routing [expr {[llength $unrouted] == 0 && [llength $unreached] == 0 && $routed > 0}] \
  "$routed nets routed, [llength $unrouted] unrouted[expr {[llength $unrouted] ? " ([first_few $unrouted])" : ""}],\
 [llength $unreached] of $checked_pins pins not reached by their net's wiring[expr {[llength $unreached] ? " ([first_few $unreached])" : ""}]"

# Count the router's last violations in its report and its log
# A clean route leaves the report empty, so the log's last count must agree
# with it. An absent log or count fails rather than standing for zero.
set drc_report [given DRC_REPORT]
set route_log [given ROUTE_LOG]
if {![file readable $drc_report] || ![file readable $route_log]} {
  item drc 0 "cannot read [expr {[file readable $drc_report] ? $route_log : $drc_report}]"
} else {
  set file [open $drc_report]
  set report [read $file]
  close $file
  set reported [regexp -all -line {^violation type:} $report]
  set file [open $route_log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
  close $file
  if {[string trim $report] ne "" && $reported == 0} {
    item drc 0 "$drc_report holds no violation entries but is not empty"
  } elseif {[llength $counts] == 0} {
    item drc 0 "$route_log has no violation count"
  } else {
    set logged [lindex $counts end]
    set types [lsort -unique [regexp -all -inline -line {^violation type: .*$} $report]]
    item drc [expr {$reported == 0 && $logged == 0}] \
      "$reported violations in the report, $logged in the router's last count[expr {$reported ? " ([first_few $types])" : ""}]"
  }
}

# Give each corner its own Liberty views and wires
# Each SPEF is read under a name of its own and bound to its corner, because
# plain reads for two corners merge into one set of parasitics. An output
# that drives nothing has no parasitics, so only drivers whose net reaches
# another pin must be annotated.
foreach corner {slow fast} variable {SLOW_SPEF FAST_SPEF} {
  if {[catch {read_spef -name ${corner}_wires [readable $variable [given $variable]]} message]} {
    give_up $variable $message
  }
  define_scene $corner -mode default -liberty [dict get $libraries $corner] -spef ${corner}_wires
  tee -quiet -variable annotation [list report_parasitic_annotation -name ${corner}_wires -report_unannotated]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    give_up $variable "the SPEF leaves [llength $unannotated] loaded drivers unannotated ([first_few $unannotated]),\
 [lindex [regexp -inline {Found \d+ partially unannotated drivers} $annotation] 0]"
  }
}

# Read the constraints with the tree built, as the flow does after it
# The warnings go to a variable rather than the log, so that a constraint
# that matches nothing can be counted.
set ::clock_tree_built 1
set sdc [readable SDC [given SDC]]
if {[catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]} {
  give_up SDC "$sdc: $message"
}
set_propagated_clock [all_clocks]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*$} $sdc_log]
set file [open $out/sdc_warnings.txt w]
puts -nonewline $file $sdc_log
close $file
item sdc [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] warnings reading $sdc[expr {[llength $unmatched] ? ": [first_few $unmatched]" : ""}]"

# List the endpoints that no constraint reaches
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set file [open $out/unconstrained.txt w]
puts -nonewline $file $setup_log
close $file
set endpoints [regexp -all -inline -line {^\s+\S+$} $setup_log]
set endpoints [lmap endpoint $endpoints {string trim $endpoint}]
set stated 0
regexp {There are (\d+) unconstrained endpoints} $setup_log -> stated

# Count an endpoint that a path bound reaches as constrained
# A partition's pin that only set_max_delay bounds has no check of its own in
# the partition's timing view, so the list names it although a path is timed.
set bounded {}
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 1} {
    set paths [find_timing_paths -to $pins -path_delay max]
    set slack [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : ""}]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend bounded $endpoint
    }
  }
}
set endpoints [lmap endpoint $endpoints {expr {$endpoint in $bounded ? [continue] : $endpoint}}]
set stated [expr {$stated - [llength $bounded]}]
item unconstrained [expr {$stated == 0 && [llength $endpoints] == 0}] \
  "$stated unconstrained endpoints[expr {[llength $endpoints] ? ": [first_few $endpoints]" : ""}][expr {[llength $bounded] ? ", [llength $bounded] more timed by a path bound alone: [first_few $bounded]" : ""}]"

# Read the open items that may excuse negative slack
set pending {}
foreach line [split [text_of PENDING] \n] {
  if {[regexp {^\s*([^#\s]\S*)(?:\s+(.*\S))?\s*$} $line -> key reason]} {
    dict set pending $key $reason
  }
}

# Hold setup at the slow corner and hold at the fast one to zero
foreach {check corner path_delay} {setup slow max hold fast min} {
  set scene [sta::find_scene $corner]
  set worst [expr {[sta::worst_slack_scene $scene $path_delay] * 1e9}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $path_delay] * 1e9}]
  set key route_check_${level}_${check}_${corner}
  set figures [format "worst %.3f ns, total %.3f ns" $worst $total]
  report_checks -path_delay $path_delay -corner $corner -group_path_count 10 -sort_by_slack -digits 3 \
    > $out/${check}_${corner}.txt
  if {$worst >= 0} {
    if {[dict exists $pending $key]} {
      item ${check}_${corner} 0 "$figures, met, so $key must leave the pending list"
    } else {
      item ${check}_${corner} 1 $figures
    }
  } elseif {[dict exists $pending $key] && [dict get $pending $key] ne ""} {
    item ${check}_${corner} 1 "$figures, pending as $key: [dict get $pending $key]"
  } elseif {[dict exists $pending $key]} {
    item ${check}_${corner} 0 "$figures, and $key is pending without a reason"
  } else {
    item ${check}_${corner} 0 "$figures, and $key is not pending"
  }
}

if {[llength $failures] > 0} {
  puts "check_route: FAIL ([join $failures {, }])"
  exit 1
}
puts "check_route: PASS"
