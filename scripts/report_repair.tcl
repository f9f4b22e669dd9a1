# Repair and tie cell census

set report_name report_repair

proc say {text} {
  puts "$::report_name: $text"
}

proc refuse {text} {
  say "ERROR $text"
  exit 2
}

# Check the inputs
foreach name {DB STAGE OUT LONG_WIRE FANOUT_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
set stage $::env(STAGE)
set out $::env(OUT)
set long_wire $::env(LONG_WIRE)
set fanout_limit $::env(FANOUT_LIMIT)
if {![file readable $::env(DB)] || [file size $::env(DB)] == 0} {
  refuse "missing database $::env(DB)"
}
set prior_stages {}
set first_stage {}
if {[info exists ::env(PRIOR)]} {
  foreach item $::env(PRIOR) {
    lassign [split $item =] label path
    if {![file readable $path] || [file size $path] == 0} {
      refuse "missing cell list $path of stage $label"
    }
    lappend prior_stages $label
    set list [open $path]
    foreach line [split [read $list] \n] {
      set name [lindex $line 0]
      if {$name ne "" && ![dict exists $first_stage $name]} {
        dict set first_stage $name $label
      }
    }
    close $list
  }
}
file mkdir $out

# Load the database
if {[catch {read_db $::env(DB)} message]} {
  refuse "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  refuse "$::env(DB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "[$block getName] from $::env(DB), stage $stage"

# Sort the cells that the flow added, by instance name
set kind_rules {
  {timing {^(rebuffer|split|clone|remap)[0-9]+$}}
  {electrical {^(fanout|load_slew|max_cap|max_length|wire)[0-9]+$}}
  {hold {^hold[0-9]+$}}
  {port {^(input|output)[0-9]+$}}
  {eco_split {^eco_split_[0-9]+$}}
  {clock {^(clkbuf|clkload|delaybuf|clk_align_|eco_skew_|useful_skew_)}}
  {antenna {^ANTENNA_}}
}
set kind_of {}
set area_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set leaf [lindex [split $name .] end]
  set kind ""
  if {[regexp {^sg13g2_tie(hi|lo)$} $master_name]} {
    set kind tie
  } else {
    foreach rule $kind_rules {
      if {[regexp [lindex $rule 1] $leaf]} {
        set kind [lindex $rule 0]
        break
      }
    }
  }
  if {$kind eq ""} {
    continue
  }
  dict set kind_of $name $kind
  dict set area_of $name [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
say "[dict size $kind_of] flow cells"

proc fetch {dictionary key fallback} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $fallback
}

# Tell the repair buffers that carry a net through
proc is_walkable {name} {
  if {![dict exists $::kind_of $name]} {
    return 0
  }
  set kind [dict get $::kind_of $name]
  if {$kind ni {timing electrical hold port eco_split}} {
    return 0
  }
  return [expr {![string match *remap* [lindex [split $name .] end]]}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

# Walk up through repair buffers to the net the design had
proc root_net {inst} {
  set net [signal_input $inst]
  set steps 0
  while {$net ne "NULL" && $steps < 200} {
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] ne "iterm"} {
      return $net
    }
    set upper [[lindex $driver 1] getInst]
    if {![is_walkable [$upper getName]]} {
      return $net
    }
    set next [signal_input $upper]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
    incr steps
  }
  return $net
}

# Find the sinks of a net behind its repair buffers
proc net_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_walkable [$inst getName]]} {
        set next [signal_output $inst]
        if {$next ne "NULL"} {
          lappend queue $next
          continue
        }
      }
      lappend sinks [list iterm $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend sinks [list bterm $bterm]
      }
    }
  }
  return $sinks
}

proc terminal_xy {terminal} {
  lassign $terminal type object
  if {$type eq "iterm"} {
    lassign [$object getAvgXY] ok x y
    if {!$ok} {
      lassign [[$object getInst] getLocation] x y
    }
  } else {
    lassign [$object getFirstPinLocation] ok x y
  }
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc terminal_name {terminal} {
  lassign $terminal type object
  if {$type eq "bterm"} {
    return "port [$object getName]"
  }
  set inst [$object getInst]
  return "[$inst getName]/[[$object getMTerm] getName] ([[$inst getMaster] getName])"
}

proc is_partition {terminal} {
  lassign $terminal type object
  return [expr {$type eq "iterm" && [string match u_line* [[$object getInst] getName]]}]
}

proc is_sram {terminal} {
  lassign $terminal type object
  return [expr {$type eq "iterm" && [string match RM_IHPSG13_* [[[$object getInst] getMaster] getName]]}]
}

proc is_scan_pin {terminal} {
  lassign $terminal type object
  return [expr {$type eq "iterm" && [[$object getMTerm] getName] in {SCD SCE SE SI}}]
}

# Describe each net that drew repair cells
proc net_facts {net} {
  if {[dict exists $::net_cache $net]} {
    return [dict get $::net_cache $net]
  }
  set driver [net_driver $net]
  set sinks [net_sinks $net]
  set terminals $sinks
  if {$driver ne ""} {
    lappend terminals $driver
    lassign [terminal_xy $driver] x0 y0
  } else {
    lassign [terminal_xy [lindex $sinks 0]] x0 y0
  }
  set reach 0.0
  set xs [list $x0]
  set ys [list $y0]
  foreach sink $sinks {
    lassign [terminal_xy $sink] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set name [$net getName]
  set scan_sinks 0
  foreach sink $sinks {
    incr scan_sinks [is_scan_pin $sink]
  }
  set class other
  if {[regexp {^(scan_in|scan_en)} $name] || ($scan_sinks > 0 && $scan_sinks == [llength $sinks])} {
    set class scan
  } elseif {[llength [lsearch -all -inline -glob [lmap term $terminals {is_partition $term}] 1]]} {
    set class partition
  } elseif {[llength [lsearch -all -inline -glob [lmap term $terminals {is_sram $term}] 1]]} {
    set class sram
  } elseif {[llength [lsearch -all -inline -glob [lmap term $terminals {lindex $term 0}] bterm]]} {
    set class port
  } elseif {[llength $sinks] > $::fanout_limit} {
    set class fanout
  } elseif {$reach > $::long_wire} {
    set class long_wire
  }
  set driver_name [expr {$driver eq "" ? "none" : [terminal_name $driver]}]
  set facts [dict create class $class driver $driver_name loads [llength $sinks] reach $reach span $span]
  dict set ::net_cache $net $facts
  return $facts
}

# Classify every repair cell by the net that drew it
set net_cache {}
set census {}
set net_area {}
set net_cells {}
set net_of_name {}
set class_nets {}
set cell_lines {}
dict for {name kind} $kind_of {
  set area [dict get $area_of $name]
  set first [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $stage}]
  if {$kind in {tie clock antenna}} {
    lappend cell_lines [list $name $kind $first $area -]
    continue
  }
  set inst [$block findInst $name]
  if {[is_walkable $name]} {
    set net [root_net $inst]
  } else {
    set net [signal_output $inst]
  }
  if {$net eq "NULL"} {
    set class other
    set net_name none
  } else {
    set class [dict get [net_facts $net] class]
    set net_name [$net getName]
    # Cells on a scan branch alone count as scan, whatever the net
    if {$class ne "scan" && [is_walkable $name]} {
      set own [net_sinks [signal_output $inst]]
      set scan_sinks [llength [lsearch -all -inline [lmap term $own {is_scan_pin $term}] 1]]
      if {$scan_sinks > 0 && $scan_sinks == [llength $own]} {
        set class scan
      }
    }
    dict set net_of_name $net_name $net
    dict set net_area $net_name [expr {[fetch $net_area $net_name 0.0] + $area}]
    dict incr net_cells $net_name
  }
  dict incr census "$class $first cells"
  dict set census "$class $first area" [expr {[fetch $census "$class $first area" 0.0] + $area}]
  dict incr census "$kind $first kind_cells"
  dict set census "$kind $first kind_area" [expr {[fetch $census "$kind $first kind_area" 0.0] + $area}]
  if {$net_name ne "none"} {
    dict set class_nets $class $net_name 1
    dict set class_nets "$class $first" $net_name 1
  }
  lappend cell_lines [list $name $kind $first $area $class $net_name]
}

# Write the cell list for the later stages
set list [open $out/repair_${stage}_cells.txt w]
foreach line $cell_lines {
  puts $list $line
}
close $list

# Print the tables by kind and class, a column per stage
set stages [concat $prior_stages [list $stage]]
set report [open $out/repair_${stage}.txt w]
proc emit {channel text} {
  puts $channel $text
  puts $text
}
proc table_row {label counts areas} {
  set row [format "%-14s" $label]
  foreach count $counts area $areas {
    append row [format " %7d %10.0f" $count $area]
  }
  return $row
}
set heading [format "%-14s" ""]
foreach column [concat $stages total] {
  append heading [format " %18s" $column]
}
emit $report "Repair cells of [$block getName] at $stage, by cause (cells, um2)"
emit $report $heading
set total_cells [lrepeat [expr {[llength $stages] + 1}] 0]
set total_area [lrepeat [expr {[llength $stages] + 1}] 0.0]
foreach kind {timing electrical hold port eco_split} {
  set counts {}
  set areas {}
  foreach column $stages {
    lappend counts [fetch $census "$kind $column kind_cells" 0]
    lappend areas [fetch $census "$kind $column kind_area" 0.0]
  }
  lappend counts [tcl::mathop::+ {*}$counts]
  lappend areas [tcl::mathop::+ {*}$areas]
  set total_cells [lmap a $total_cells b $counts {expr {$a + $b}}]
  set total_area [lmap a $total_area b $areas {expr {$a + $b}}]
  emit $report [table_row $kind $counts $areas]
}
emit $report [table_row "all repair" $total_cells $total_area]
emit $report ""
emit $report "Repair cells by the net that drew them (cells, um2, nets)"
set class_heading [format "%-14s" ""]
foreach column [concat $stages total] {
  append class_heading [format " %24s" $column]
}
emit $report $class_heading
foreach class {long_wire fanout partition scan sram port other} {
  set row [format "%-14s" $class]
  set total_count 0
  set total_area 0.0
  foreach column $stages {
    set count [fetch $census "$class $column cells" 0]
    set area [fetch $census "$class $column area" 0.0]
    set nets [expr {[dict exists $class_nets "$class $column"] ? [dict size [dict get $class_nets "$class $column"]] : 0}]
    append row [format " %7d %10.0f %5d" $count $area $nets]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
  }
  set nets [expr {[dict exists $class_nets $class] ? [dict size [dict get $class_nets $class]] : 0}]
  append row [format " %7d %10.0f %5d" $total_count $total_area $nets]
  emit $report $row
}

# Count clock tree, tie and antenna cells in rows of their own
emit $report ""
foreach kind {clock tie antenna} {
  set count 0
  set area 0.0
  foreach line $cell_lines {
    if {[lindex $line 1] eq $kind} {
      incr count
      set area [expr {$area + [lindex $line 3]}]
    }
  }
  emit $report [format "%-14s %7d %10.0f" $kind $count $area]
}

# Count the tied pins by kind
proc tied_pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match RM_IHPSG13_* $master]} {
    if {[regexp {^[AB]_DLY$} $pin]} {
      return "SRAM delay"
    }
    if {[regexp {^[AB]_BIST_} $pin]} {
      return "SRAM BIST"
    }
    return "SRAM other"
  }
  if {[string match u_line* [$inst getName]]} {
    return "partition input"
  }
  if {$pin eq "RESET_B"} {
    return "register reset"
  }
  if {$pin in {SCD SCE}} {
    return "scan input"
  }
  return "cell input"
}
set tie_pins {}
set tie_values {}
set tie_cells 0
set tied 0
foreach line $cell_lines {
  if {[lindex $line 1] ne "tie"} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  set value [expr {[string match *tiehi [[$inst getMaster] getName]] ? 1 : 0}]
  incr tie_cells
  set net [signal_output $inst]
  if {$net eq "NULL"} {
    dict incr tie_pins "unconnected $value"
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict incr tie_pins "[tied_pin_kind $iterm] $value"
      dict set tie_values "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $value
      incr tied
    }
  }
  foreach bterm [$net getBTerms] {
    dict incr tie_pins "output port $value"
    dict set tie_values "port [$bterm getName]" $value
    incr tied
  }
}
set list [open $out/repair_${stage}_ties.txt w]
dict for {pin value} $tie_values {
  puts $list [list $pin $value]
}
close $list
emit $report ""
emit $report "Tied pins ($tie_cells tie cells, $tied pins)"
emit $report [format "%-18s %8s %8s" "pin" "to 0" "to 1"]
foreach kind {"register reset" "SRAM delay" "SRAM BIST" "SRAM other" "partition input" "scan input" "cell input" "output port" unconnected} {
  emit $report [format "%-18s %8d %8d" $kind [fetch $tie_pins "$kind 0" 0] [fetch $tie_pins "$kind 1" 0]]
}

# List the nets with the most repair area
emit $report ""
emit $report "Nets with the most repair area"
emit $report [format "%-48s %6s %8s %-10s %6s %8s %8s  %s" net cells um2 class loads reach_um span_um driver]
set ranked [lsort -real -decreasing -stride 2 -index 1 $net_area]
foreach {net_name area} [lrange $ranked 0 39] {
  set facts [dict get $net_cache [dict get $net_of_name $net_name]]
  emit $report [format "%-48s %6d %8.0f %-10s %6d %8.0f %8.0f  %s" $net_name [dict get $net_cells $net_name] $area \
    [dict get $facts class] [dict get $facts loads] [dict get $facts reach] [dict get $facts span] [dict get $facts driver]]
}
close $report
say "wrote $out/repair_${stage}.txt"

# Compare the tied pins with an earlier stage
if {[info exists ::env(TIES_REFERENCE)] && $::env(TIES_REFERENCE) ne ""} {
  set path $::env(TIES_REFERENCE)
  if {![file readable $path] || [file size $path] == 0} {
    refuse "missing tie list $path"
  }
  set reference [open $path]
  set checked 0
  set changed 0
  foreach line [split [read $reference] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line pin value
    incr checked
    if {![dict exists $tie_values $pin]} {
      say "$pin is no longer tied (was $value)"
      incr changed
    } elseif {[dict get $tie_values $pin] != $value} {
      say "$pin is tied to [dict get $tie_values $pin], was $value"
      incr changed
    }
  }
  close $reference
  if {$checked == 0} {
    refuse "$path lists no tied pins"
  }
  if {$changed} {
    refuse "$changed of $checked tied pins of $path changed"
  }
  say "all $checked tied pins of $path keep their values"
}
