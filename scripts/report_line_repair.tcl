# Repair cells of the partition by the nets they serve

set odb $::env(ODB)
if {![file readable $odb]} {
  puts "report_repair: ERROR missing layout $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_wire [expr {[info exists ::env(LONG_WIRE_UM)] ? $::env(LONG_WIRE_UM) : 250}]
set fanout_limit 8

# Repair cells carry the name prefix that the repair gave them
proc is_repair {inst} {
  regexp {^(rebuffer|hold|fanout|load_slew|max_cap|wire|input|output|split|eco_split_)} [$inst getName]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]
        && [expr {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]} {
      return $iterm
    }
  }
  return NULL
}

# Walk up through repair cells to the net's own driver
proc root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm $net]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![is_repair $inst]} {
      return [list inst $driver $net]
    }
    set input [signal_iterm $inst 0]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list none {} $net]
}

# Walk down through repair cells to the loads
proc leaves_of {net} {
  set leaves {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair $inst]} {
      set output [signal_iterm $inst 1]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaves_of [$output getNet]]
      }
    } else {
      lappend leaves [list iterm $iterm]
    }
  }
  return $leaves
}

# Sort each repair cell into the class of the net it serves
set classes {long_wire fanout scan sram_pins lane_hold hold ports logic}
foreach class $classes {
  dict set nets $class {}
  dict set cells $class 0
  dict set holds $class 0
  dict set area $class 0.0
}
set root_leaves {}
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set input [signal_iterm $inst 0]
  set output [signal_iterm $inst 1]
  if {$input eq "NULL" || $output eq "NULL"} {
    continue
  }
  lassign [root_of [$input getNet]] kind driver root
  set root_name [$root getName]
  if {![dict exists $root_leaves $root_name]} {
    dict set root_leaves $root_name [llength [leaves_of $root]]
  }
  set leaves [leaves_of [$output getNet]]

  # Note what the cell's loads and the net's driver are
  set macro 0
  set port [expr {$kind eq "port"}]
  set scan 0
  set lane 0
  set xs {}
  set ys {}
  if {$kind eq "inst"} {
    set source [$driver getInst]
    set macro [[$source getMaster] isBlock]
    lassign [$source getLocation] x y
    lappend xs $x
    lappend ys $y
  } elseif {$kind eq "port"} {
    set box [$driver getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach leaf $leaves {
    lassign $leaf leaf_kind object
    if {$leaf_kind eq "port"} {
      set port 1
      continue
    }
    set load [$object getInst]
    if {[[$load getMaster] isBlock]} {
      set macro 1
    }
    if {[[$object getMTerm] getName] in {SCD SCE}} {
      incr scan
    }
    if {[string match u_lane_* [$load getName]]} {
      incr lane
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span 0.0
  if {[llength $xs] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
  set hold [string match hold* [$inst getName]]
  if {[llength $leaves] > 0 && $scan == [llength $leaves]} {
    set class scan
  } elseif {$port} {
    set class ports
  } elseif {$macro} {
    set class sram_pins
  } elseif {$hold && $lane > 0} {
    set class lane_hold
  } elseif {$hold} {
    set class hold
  } elseif {[dict get $root_leaves $root_name] > $fanout_limit} {
    set class fanout
  } elseif {$span > $long_wire} {
    set class long_wire
  } else {
    set class logic
  }
  set master [$inst getMaster]
  dict lappend nets $class $root_name
  dict incr cells $class
  dict incr holds $class $hold
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Print and write the table
set names {
  long_wire "long wires" fanout "fanout" scan "scan" sram_pins "SRAM pins"
  lane_hold "lane crossings, hold" hold "other hold" ports "ports" logic "logic paths, setup"
}
set table [open $::env(OUT) w]
set line [format "%-22s %6s %6s %6s %10s" class nets cells hold "area um2"]
puts $line
puts $table $line
set totals {0 0 0 0.0}
foreach class $classes {
  set count [llength [lsort -unique [dict get $nets $class]]]
  set line [format "%-22s %6d %6d %6d %10.0f" [dict get $names $class] $count [dict get $cells $class] \
    [dict get $holds $class] [dict get $area $class]]
  puts $line
  puts $table $line
  lassign $totals total_nets total_cells total_holds total_area
  set totals [list [expr {$total_nets + $count}] [expr {$total_cells + [dict get $cells $class]}] \
    [expr {$total_holds + [dict get $holds $class]}] [expr {$total_area + [dict get $area $class]}]]
}
set line [format "%-22s %6d %6d %6d %10.0f" total {*}$totals]
puts $line
puts $table $line
close $table
puts "report_repair: wrote $::env(OUT)"
