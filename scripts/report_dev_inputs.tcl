# Stand-in final views for the reports

set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# Load both corners and the saved layout
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "report_dev_inputs: $level loaded from $::env(LAYOUT)"

# Build a clock tree where the layout has none
# A placed layout carries no tree, so the clock reports would only see one
# ideal net fanning out to every register. The tree here is a rough stand-in.
if {$::env(BUILD_TREE)} {
  puts "report_dev_inputs: building a clock tree for $level"
  estimate_parasitics -placement
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -max_skew 0.3
  detailed_placement
}
set_propagated_clock [all_clocks]

# Write a stand-in of the flow's settings for the utilization report
# The flow's settings may have moved on since this layout was placed, so
# the core is taken as the extent of the rows and hard blocks.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set extent {}
foreach row [$block getRows] {
  lappend extent [$row getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend extent [$inst getBBox]
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $extent { $box xMin }]]
set y0 [tcl::mathfunc::min {*}[lmap box $extent { $box yMin }]]
set x1 [tcl::mathfunc::max {*}[lmap box $extent { $box xMax }]]
set y1 [tcl::mathfunc::max {*}[lmap box $extent { $box yMax }]]
set source [open $::env(CONFIG)]
set settings [open $out/config.mk w]
foreach line [split [read $source] \n] {
  if {[regexp {^export (UTILIZATION_TARGET|MACRO_PLACE_HALO|OUTLINE_SOURCE) } $line]} {
    puts $settings $line
  }
}
close $source
puts $settings [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
close $settings

# Write the views that the reports read
write_def $out/$level.def
write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/$level.spef
puts "report_dev_inputs: wrote $out/$level.def, .v and one SPEF a corner"
