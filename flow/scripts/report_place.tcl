# Placement results at the slow corner

set level $::env(LEVEL)
set out $::env(OUT)
set results $::env(RESULTS)
file mkdir $out/reports

# Load the placed design with the slow views only
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(STAGE).odb
read_sdc $results/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup and hold with ideal clocks
puts "report_place: timing of $level"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $out/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/reports/place_hold_paths.txt
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]

# Count cells and area without fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [$box dx] / double($dbu) * [$box dy] / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Hand on the placed design as DEF and as a database
write_def $out/placed.def
write_db $out/placed.odb

# Route globally for the overflow, without saving the routes
puts "report_place: global route of $level"
set tech [[ord::get_db] getTech]
set ::env(MIN_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set ::env(MAX_ROUTING_LAYER) [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
source $::env(DRX_SCRIPTS)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $out/reports/place_congestion.rpt

# Count the crowded gcells, and apart those off the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set overflow 0
set overflow_off_macros 0
if {[file exists $out/reports/place_congestion.rpt]} {
  set report [open $out/reports/place_congestion.rpt]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $report]] {
    incr overflow
    set on_macro 0
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {($x0 + $x1) / 2 > $mx0 && ($x0 + $x1) / 2 < $mx1 && ($y0 + $y1) / 2 > $my0 && ($y0 + $y1) / 2 < $my1} {
        set on_macro 1
        break
      }
    }
    if {!$on_macro} {
      incr overflow_off_macros
    }
  }
  close $report
}

# Write the summary for the run record
set summary [open $out/place_summary.txt w]
foreach {key value} [list \
  level $level \
  wns_ns [format %.3f [expr {min($wns, 0.0)}]] \
  worst_slack_ns [format %.3f $wns] \
  tns_ns [format %.3f [expr {min($tns, 0.0)}]] \
  hold_ns [format %.3f $hold] \
  overflow_gcells $overflow \
  overflow_off_macros $overflow_off_macros \
  cells $cells \
  cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $macro_area] \
  utilization_pct [format %.1f [expr {100.0 * $cell_area / $rows_area}]] \
  die_um [format "%.2fx%.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  core_um [format "%.2fx%.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]] {
  puts $summary "$key $value"
  puts "report_place: $key $value"
}
close $summary

