# Scan enable tree census

set port_name $::env(SCAN_ENABLE)
read_db $::env(ODB)
set block [ord::get_db_block]
set port [$block findBTerm $port_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "report_scan_tree: ERROR no net on port $port_name"
  exit 2
}

# Walk the net forward through buffers and inverters
set cells {}
set loads {}
set inverted 0
set depth_max 0
set queue [list [list [$port getNet] 0 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net depth parity
  set depth_max [expr {max($depth_max, $depth)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      dict incr cells $master
      set flip [expr {$kind eq "inv" ? 1 - $parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}] $flip]
        }
      }
    } else {
      dict incr loads "$master/[[$iterm getMTerm] getName]"
      incr inverted $parity
    }
  }
}

# Report counts and area
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set count 0
set db [ord::get_db]
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
  set cell [$db findMaster $master]
  set area [expr {$area + $number * [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  incr count $number
  puts "report_scan_tree: $number $master"
}
set load_count [tcl::mathop::+ {*}[dict values $loads]]
dict for {pin number} $loads {
  puts "report_scan_tree: load $pin $number"
}
puts [format "report_scan_tree: %s cells, %.0f um2, %d loads (%d inverted), %d deep" \
  $count $area $load_count $inverted $depth_max]
