# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port $::env(CLOCK_TRUNK_PORT)
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set driver_cell $::env(CLOCK_TRUNK_DRIVER_CELL)
set columns [expr {[info exists ::env(CLOCK_TRUNK_COLUMNS)] ? $::env(CLOCK_TRUNK_COLUMNS) : 1}]

proc trunk_center {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc trunk_input {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return "$inst_name/[[$iterm getMTerm] getName]"
    }
  }
  error "clock_trunk: $inst_name has no input"
}

proc trunk_output_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock_trunk: $inst_name drives no net"
}

# Read a block's clock tree path (min or max) on one pin from its timing view,
# preferring the view of the slow corner
proc trunk_tree_path {master pin_name kind} {
  set path ""
  foreach cell [get_lib_cells -quiet */$master] {
    set file [get_property [get_property $cell library] filename]
    if {$path eq "" || ([info exists ::env(SLOW_LIB_FILES)] && $file in $::env(SLOW_LIB_FILES))} {
      set path $file
    }
  }
  if {$path eq ""} {
    return {}
  }
  set source [open $path]
  set text [read $source]
  close $source
  set start [string first "cell (\"$master\")" $text]
  if {$start < 0} {
    set start [string first "cell ($master)" $text]
  }
  if {$start < 0} {
    return {}
  }
  set start [string first "pin(\"$pin_name\")" $text $start]
  if {$start < 0} {
    return {}
  }
  set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
  set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
  if {![regexp $pattern $pin_text -> template values]} {
    return {}
  }
  if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index]} {
    error "clock_trunk: no template $template in $path"
  }
  return [list [split $index ,] [split $values ,]]
}

proc trunk_lookup {table slew} {
  lassign $table xs ys
  set last [expr {[llength $xs] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}]
}

# Mark a trunk net as a clock net with the trunk's routing rule. Nets made by
# insert_buffer are signal nets, which the estimate prices at the signal
# wire values, not at the trunk's layers.
proc trunk_net {net} {
  $net setSigType CLOCK
  assign_ndr -ndr clk_trunk_ndr -net [$net getName]
}

# Find the clock's loads
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_trunk: no net on port $clock_port"
}
set root_net [$port getNet]
proc trunk_clock {port_name} {
  set found {}
  foreach clock [all_clocks] {
    if {$port_name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      lappend found $clock
    }
  }
  if {[llength $found] != 1} {
    error "clock_trunk: port $port_name carries [llength $found] clocks"
  }
  return [lindex $found 0]
}
set clock [trunk_clock $clock_port]
set register_pins [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}

set partitions {}
set srams {}
set registers {}
set gates {}
set tables [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[$master isBlock]} {
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $tables $key]} {
      dict set tables $key [list [trunk_tree_path [$master getName] [[$iterm getMTerm] getName] min] \
        [trunk_tree_path [$master getName] [[$iterm getMTerm] getName] max]]
    }
    if {[llength [lindex [dict get $tables $key] 1]]} {
      lappend partitions [list $name $iterm $key]
    } else {
      lappend srams [list $name $iterm]
    }
  } elseif {[dict exists $register_pins $iterm]} {
    lappend registers [list [dict get $register_pins $iterm] $iterm]
  } else {
    lappend gates [list $name $iterm]
  }
}
puts "clock_trunk: $clock_port drives [llength $partitions] partitions, [llength $srams] SRAM clock pins,\
  [llength $registers] registers and [llength $gates] clock gates"
if {[llength $partitions] < 2} {
  error "clock_trunk: the trunk needs at least two partitions on $clock_port"
}

# Split the SRAM rows at the widest gap in height
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set sram_ys [lsort -real [lmap sram $srams {lindex [trunk_center [[lindex $sram 1] getBBox]] 1}]]
set gap 0.0
set split_y {}
for {set i 1} {$i < [llength $sram_ys]} {incr i} {
  set step [expr {[lindex $sram_ys $i] - [lindex $sram_ys [expr {$i - 1}]]}]
  if {$step > $gap} {
    set gap $step
    set split_y [expr {([lindex $sram_ys $i] + [lindex $sram_ys [expr {$i - 1}]]) / 2.0}]
  }
}
set partition_top 0.0
foreach partition $partitions {
  set partition_top [expr {max($partition_top, [lindex [trunk_center [[lindex $partition 1] getBBox]] 1])}]
}
if {$gap > 20.0} {
  set south_y [lindex $sram_ys 0]
  set north_y [lindex $sram_ys end]
  foreach y $sram_ys {
    if {$y < $split_y} {
      set south_y [expr {max($south_y, $y)}]
    } else {
      set north_y [expr {min($north_y, $y)}]
    }
  }
  set middle_y [expr {($south_y + $north_y) / 2.0}]
} else {
  set middle_y [expr {($partition_top + $core_y1) / 2.0}]
  set south_y $partition_top
  set north_y $core_y1
}
puts [format "clock_trunk: middle line at %.2f um, rows' clock pins at %.2f and %.2f um" $middle_y $south_y $north_y]

# Group the strip's loads by side of the middle line and by column
set column_width [expr {($core_x1 - $core_x0) / $columns}]
set groups [dict create]
foreach load [concat $srams $registers] {
  lassign [trunk_center [[lindex $load 1] getBBox]] x y
  set side [expr {$y >= $middle_y ? "north" : "south"}]
  set column [expr {min($columns - 1, int(($x - $core_x0) / $column_width))}]
  dict lappend groups $side$column [list [lindex $load 0] $x $y]
}

# Give the trunk a rule of twice the width and spacing, and its own layers
create_ndr -name clk_trunk_ndr -width *2 -spacing *2
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

set ::clock_trunk_branches {}
set tap_nets {}
set line_drivers {}

# Place a driver beside each partition's clock pin
foreach partition [lsort -real -index 0 [lmap partition $partitions {
    list [lindex [trunk_center [[lindex $partition 1] getBBox]] 0] {*}$partition}]] {
  lassign $partition x name iterm key
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [trunk_center [$iterm getBBox]] x y
  if {$y * $dbu >= [$box yMax] - 1} {
    set y [expr {$y + 6.0}]
  } elseif {$y * $dbu <= [$box yMin] + 1} {
    set y [expr {$y - 6.0}]
  } elseif {$x * $dbu <= [$box xMin] + 1} {
    set x [expr {$x - 6.0}]
  } else {
    set x [expr {$x + 6.0}]
  }
  set driver [get_full_name [insert_buffer -buffer_cell $driver_cell -load_pins [list $name] \
    -location [list $x $y] -buffer_name clk_trunk_[$inst getName] -net_name clk_tap_[$inst getName]]]
  trunk_net [trunk_output_net $driver]
  lappend ::clock_trunk_branches [list partition $driver $name [dict get $tables $key]]
  lappend line_drivers [list $x $driver]
}

# Drive each side of the strip from between the rows, at the middle of its loads
set row_drivers {}
foreach group [lsort [dict keys $groups]] {
  set loads [dict get $groups $group]
  set x [expr {([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]]) / [llength $loads]}]
  set y [expr {[string match north* $group] ? $north_y - 12.0 : $south_y + 12.0}]
  set driver [get_full_name [insert_buffer -buffer_cell $driver_cell -load_pins [lmap load $loads {lindex $load 0}] \
    -location [list $x $y] -buffer_name clk_trunk_$group -net_name clk_tap_$group]]
  set net [trunk_output_net $driver]
  $net setSigType CLOCK
  lappend tap_nets [$net getName]
  lappend ::clock_trunk_branches [list strip $driver]
  lappend row_drivers $driver
  puts [format "clock_trunk: %-8s %5d loads from %s at %.1f %.1f um" $group [llength $loads] $driver $x $y]
}

# Drive each clock gate from above it
# The gated nets are listed for the tree builder, which otherwise leaves
# them without a tree.
foreach gate $gates {
  lassign $gate name iterm
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMax] / double($dbu) + 4.0}]
  set driver [get_full_name [insert_buffer -buffer_cell $driver_cell -load_pins [list $name] \
    -location [list $x $y] -buffer_name clk_trunk_gate -net_name clk_tap_gate]]
  trunk_net [trunk_output_net $driver]
  lappend ::clock_trunk_branches [list strip $driver]
  lappend row_drivers $driver
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      lappend tap_nets [[$out getNet] getName]
    }
  }
}

# Drive each half of the partitions from a pair driver between the rows
lassign [trunk_center [$port getBBox]] pin_x pin_y
set line_drivers [lsort -real -index 0 $line_drivers]
set half [expr {([llength $line_drivers] + 1) / 2}]
set pairs {}
foreach side {west east} drivers [list [lrange $line_drivers 0 [expr {$half - 1}]] [lrange $line_drivers $half end]] {
  set x [expr {([tcl::mathop::+ {*}[lmap driver $drivers {lindex $driver 0}]]) / [llength $drivers]}]
  set pair [get_full_name [insert_buffer -buffer_cell $trunk_cell \
    -load_pins [lmap driver $drivers {trunk_input [lindex $driver 1]}] \
    -location [list $x $middle_y] -buffer_name clk_trunk_$side -net_name clk_trunk_${side}_net]]
  trunk_net [trunk_output_net $pair]
  lappend pairs $pair
}

# Drive the rows and the gates from the middle, below the pin
set middle [get_full_name [insert_buffer -buffer_cell $trunk_cell \
  -load_pins [lmap driver $row_drivers {trunk_input $driver}] \
  -location [list $pin_x $middle_y] -buffer_name clk_trunk_middle -net_name clk_trunk_middle_net]]
trunk_net [trunk_output_net $middle]

# Drive the trunk from a root inside the core next to the pin
set root_x [expr {min(max($pin_x, $core_x0 + 8.0), $core_x1 - 8.0)}]
set root_y [expr {min(max($pin_y, $core_y0 + 8.0), $core_y1 - 8.0)}]
set root [get_full_name [insert_buffer -buffer_cell $trunk_cell \
  -load_pins [lmap driver [concat $pairs [list $middle]] {trunk_input $driver}] \
  -location [list $root_x $root_y] -buffer_name clk_trunk_root -net_name clk_trunk_root_net]]
trunk_net [trunk_output_net $root]
trunk_net $root_net
puts [format "clock_trunk: root %s at %.1f %.1f um, pairs %s, middle %s" $root $root_x $root_y $pairs $middle]

# Legalize the trunk's cells
detailed_placement

# Keep the trees of the other clocks
foreach other [all_clocks] {
  if {[get_name $other] eq [get_name $clock]} {
    continue
  }
  foreach source [get_property $other sources] {
    set term [$block findBTerm [get_full_name $source]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend tap_nets [[$term getNet] getName]
    }
  }
}

# The tree builder takes only the listed nets, so the cluster flags of
# CTS_ARGS must stand with them, or IHP's fanout limit of 8 breaks
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set cts_args $::env(CTS_ARGS)
} else {
  set cts_args [list -sink_clustering_enable -repair_clock_nets]
  foreach {variable flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
                           CTS_BUF_DISTANCE -distance_between_buffers} {
    if {[info exists ::env($variable)]} {
      lappend cts_args $flag $::env($variable)
    }
  }
}
lappend cts_args -clk_nets $tap_nets
set ::env(CTS_ARGS) $cts_args
puts "clock_trunk: tree below [llength $tap_nets] nets: $tap_nets"

# Balance the branches after the tree
proc trunk_pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" || $arrival eq "INF" ? {} : $arrival}]
}

# Walk back from a register's clock pin to the trunk driver above it
proc trunk_branch_of {iterm drivers memo_name} {
  upvar $memo_name memo
  set path {}
  set net [$iterm getNet]
  set found {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set net_name [$net getName]
    if {[dict exists $memo $net_name]} {
      set found [dict get $memo $net_name]
      break
    }
    lappend path $net_name
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    if {[dict exists $drivers [$driver getName]]} {
      set found [$driver getName]
      break
    }
    set next "NULL"
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
        if {[[$input getNet] getSigType] eq "CLOCK"} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    set net $next
  }
  foreach net_name $path {
    dict set memo $net_name $found
  }
  return $found
}

# Take a partition's middle from its view's shortest and longest clock tree
# path at the pin's slew, a strip branch's from its earliest and latest register
proc trunk_middle {branch extremes} {
  lassign $branch kind driver pin tables
  if {$kind eq "partition"} {
    set sta_pin [get_pins $pin]
    set slew [get_property $sta_pin slew_max_rise]
    set arrival [trunk_pin_arrival $sta_pin]
    lassign $tables low high
    return [expr {$arrival + ([trunk_lookup $low $slew] + [trunk_lookup $high $slew]) / 2.0}]
  }
  lassign $extremes early late
  return [expr {([trunk_pin_arrival $early] + [trunk_pin_arrival $late]) / 2.0}]
}

proc clock_trunk_balance {} {
  set block [ord::get_db_block]
  set delay_cell $::env(CLOCK_TRUNK_DELAY_CELL)
  set limit $::env(CLOCK_TRUNK_DELAY_LIMIT)
  set drivers [dict create]
  foreach branch $::clock_trunk_branches {
    dict set drivers [lindex $branch 1] $branch
  }

  # Find the earliest and latest register of each strip branch
  set memo [dict create]
  set extremes [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins -clock [trunk_clock $::env(CLOCK_TRUNK_PORT)]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [trunk_branch_of $iterm $drivers memo]
    set arrival [trunk_pin_arrival $pin]
    if {$driver eq {} || $arrival eq {}} {
      continue
    }
    dict incr counts $driver
    if {![dict exists $extremes $driver]} {
      dict set extremes $driver [list $pin $pin $arrival $arrival]
      continue
    }
    lassign [dict get $extremes $driver] early late low high
    if {$arrival < $low} {
      set early $pin
      set low $arrival
    }
    if {$arrival > $high} {
      set late $pin
      set high $arrival
    }
    dict set extremes $driver [list $early $late $low $high]
  }

  # Take the middle of each branch, and the latest one as target
  set target 0.0
  set middles [dict create]
  foreach branch $::clock_trunk_branches {
    set driver [lindex $branch 1]
    if {[lindex $branch 0] eq "strip" && ![dict exists $extremes $driver]} {
      puts "clock_trunk: $driver reaches no register"
      continue
    }
    set ends {}
    if {[dict exists $extremes $driver]} {
      set ends [lrange [dict get $extremes $driver] 0 1]
    }
    set middle [trunk_middle $branch $ends]
    dict set middles $driver $middle
    set target [expr {max($target, $middle)}]
  }

  # Put delay cells ahead of each early driver until it lies within half a cell
  # The new nets have no parasitics until they are estimated again.
  set added 0
  dict for {driver middle} $middles {
    set branch [dict get $drivers $driver]
    set ends {}
    if {[dict exists $extremes $driver]} {
      set ends [lrange [dict get $extremes $driver] 0 1]
    }
    set start $middle
    set step 0.1
    set cells 0
    while {$middle + $step / 2.0 < $target && $cells < $limit} {
      set inst [$block findInst $driver]
      lassign [trunk_center [$inst getBBox]] x y
      set delay [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins [list [trunk_input $driver]] \
        -location [list $x [expr {$y + 4.0}]] -buffer_name clk_trunk_delay -net_name clk_trunk_delay_net]]
      trunk_net [trunk_output_net $delay]
      estimate_parasitics -placement
      set before $middle
      set middle [trunk_middle $branch $ends]
      set step [expr {max($middle - $before, 0.01)}]
      incr cells
      incr added
    }
    set registers [expr {[dict exists $counts $driver] ? [dict get $counts $driver] : 0}]
    puts [format "clock_trunk: %-28s %5d registers %2d delay cells, middle %.3f ns, was %.3f, against %.3f" \
      $driver $registers $cells $middle $start $target]
  }
  puts "clock_trunk: $added delay cells"
  return $added
}
