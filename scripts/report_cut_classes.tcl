# Routing demand across the strip's vertical cuts, by the source of each net

# Reads a database with global-route guides and, for vertical cuts through
# the strip, counts the nets whose guides cross each cut on an east-west
# layer, as scripts/report_cuts.tcl counts them, and sorts each crossing net
# into a class: a partition's pins, a memory's pins, a top port, or the
# module of the logic that drives it. Buffers and inverters that repair put
# in are followed back to the driver they were added for. Cells that lost
# their names in synthesis take the class of the named logic, partition or
# memory pins within four levels of their inputs.
#
# Environment: ODB, OUT, CUT_STEP (um); LIST_CUT (um, optional) lists each
# net across that cut with its class.

set odb $::env(ODB)
set out $::env(OUT)
set step $::env(CUT_STEP)
if {![file readable $odb]} {
  error "report_cut_classes: no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set gcell 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set gcell [expr {[$box xMax] - [$box xMin]}]
    break
  }
  if {$gcell > 0} {
    break
  }
}
if {$gcell == 0} {
  error "report_cut_classes: $odb holds no global-route guides"
}
set strip_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "drx_line"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set strip_row [expr {int(floor(double($strip_bottom) / $gcell))}]
set columns {}
for {set x [expr {[$core xMin] + round($step * $dbu)}]} {$x < [$core xMax]} {set x [expr {$x + round($step * $dbu)}]} {
  lappend columns [expr {int(round(double($x) / $gcell))}]
}

# Module of an instance: its name up to the given depth of hierarchy
proc module_of {name depth} {
  set parts [split [string map {"\\." "\x01"} $name] .]
  if {[llength $parts] <= 1} {
    return top
  }
  set parts [lrange $parts 0 end-1]
  return [string map {"\x01" "."} [join [lrange $parts 0 [expr {$depth - 1}]] .]]
}

# The logic a net comes from, through repair's buffers and inverters
proc source_of {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return $inst
    }
    set next {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {}} {
      return $inst
    }
    set net $next
  }
  return {}
}

# For logic whose cells lost their names in synthesis, the class is taken
# from the named cells, partition pins and memory pins within a few levels
# of its inputs: the most common one wins.
proc origin_of {inst depth} {
  set found [dict create]
  set frontier [list $inst]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          set source [$other getInst]
          set master [$source getMaster]
          if {[$master getName] eq "drx_line"} {
            dict incr found "from partition [$source getName] [regsub {\[.*$} [[$other getMTerm] getName] {}]"
          } elseif {[$master isBlock]} {
            dict incr found "from memory [module_of [$source getName] 2]"
          } elseif {[string first . [$source getName]] >= 0} {
            dict incr found "logic [module_of [$source getName] 2]"
          } else {
            lappend next $source
          }
        }
        foreach bterm [$net getBTerms] {
          dict incr found "from port [regsub {[\[_].*$} [$bterm getName] {}]"
        }
      }
    }
    set frontier $next
  }
  set best {}
  set most 0
  dict for {class n} $found {
    if {$n > $most} {
      set best $class
      set most $n
    }
  }
  return [expr {$best eq {} ? "logic unnamed" : $best}]
}

proc class_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "drx_line"} {
      return "partition [$inst getName] [regsub {\[.*$} [[$iterm getMTerm] getName] {}]"
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return "memory [module_of [[$iterm getInst] getName] 2]"
    }
  }
  foreach bterm [$net getBTerms] {
    regsub {[\[_].*$} [$bterm getName] {} port
    return "port $port"
  }
  set source [source_of $net]
  if {$source eq {}} {
    return "no driver"
  }
  if {[string first . [$source getName]] >= 0} {
    return "logic [module_of [$source getName] 2]"
  }
  return [origin_of $source 4]
}

puts "report_cut_classes: counting crossings in $odb"
set counts [dict create]
set classes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set cells [dict create]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal3 Metal5}} {
      continue
    }
    set box [$guide getBox]
    for {set gx [expr {[$box xMin] / $gcell}]} {$gx < [$box xMax] / $gcell} {incr gx} {
      for {set gy [expr {[$box yMin] / $gcell}]} {$gy < [$box yMax] / $gcell} {incr gy} {
        if {$gy >= $strip_row} {
          dict set cells "$layer,$gx,$gy" 1
        }
      }
    }
  }
  if {[dict size $cells] == 0} {
    continue
  }
  set class {}
  foreach column $columns {
    set crossed 0
    foreach key [dict keys $cells] {
      lassign [split $key ,] layer gx gy
      if {$gx == $column - 1 && [dict exists $cells "$layer,$column,$gy"]} {
        set crossed 1
        break
      }
    }
    if {$crossed} {
      if {$class eq {}} {
        set class [class_of $net]
        dict incr classes $class
      }
      dict incr counts "$column|$class"
      if {[info exists ::env(LIST_CUT)] && abs($column * $gcell / double($dbu) - $::env(LIST_CUT)) < 1} {
        puts "crossing $class [$net getName]"
      }
    }
  }
}

set report [open $out w]
puts $report "# Nets across each vertical cut of the strip by class (from $odb)"
foreach column $columns {
  set x [expr {$column * $gcell / double($dbu)}]
  set rows {}
  set total 0
  foreach class [dict keys $classes] {
    if {[dict exists $counts "$column|$class"]} {
      set n [dict get $counts "$column|$class"]
      lappend rows [list $class $n]
      incr total $n
    }
  }
  puts $report [format "cut x %.1f um: %d nets" $x $total]
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row class n
    puts $report [format "  %6d  %s" $n $class]
  }
}
close $report
puts "report_cut_classes: wrote $out"
