# Symbol-buffer stack of the line partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 3.78

# Find the SRAMs by master, in name order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 3} {
  error "macros_line: expected 3 symbol-buffer SRAMs, found [llength $srams]"
}
set height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# Snap a height to the row grid, downwards
proc snap_row {y bottom pitch} {
  return [expr {$bottom + floor(($y - $bottom) / $pitch + 1e-6) * $pitch}]
}

# Stack them against the west edge of the core
set west [expr {[$core xMin] / double($dbu)}]
set top_edge [snap_row [expr {$core_top - $::env(LINE_NORTH_BAND)}] $core_bottom $row_height]
set y_upper [expr {$top_edge - $height}]

# Leave whole rows between the upper two. The kit's Metal2 runs to 0.025 um
# inside their facing edges, so abutted they break the Metal2 space (M2.b).
set y_middle [expr {$y_upper - $::env(LINE_STACK_GAP_ROWS) * $row_height - $height}]
set y_lower [snap_row [expr {$y_middle - $::env(LINE_PIN_CHANNEL) - $height}] $core_bottom $row_height]

# Face the top one north, the middle one south into the pin channel, and the
# lowest one south to the logic below the stack
# With the lower two facing one shared channel, the channel's east mouth
# had to carry 408 nets on about 210 Metal3 tracks (run L16 in the run table).
foreach inst $srams y [list $y_upper $y_middle $y_lower] orient {MX R0 R0} {
  puts "macros_line: [$inst getName] at ($west, $y) $orient"
  place_macro -macro_name [$inst getName] -location [list $west $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
