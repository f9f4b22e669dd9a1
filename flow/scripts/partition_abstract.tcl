# Partition abstract of the line

set corner $::env(CORNER)
set out $::env(OUT)
set results $::env(RESULTS)

# Load one corner only, so the view holds that corner's delays alone
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $results/$::env(STAGE).odb

# Drop the port drivers, which the model would count into every arc
set source [open $results/$::env(STAGE_SDC)]
set kept [open $out/drx_line_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $out/drx_line_$corner.sdc

# Take the routed wires and the built tree where they exist
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing view, and the LEF once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name drx_line_$corner -cell_name drx_line $out/drx_line_$corner.lib
puts "partition_abstract: $out/drx_line_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/drx_line.lef
  puts "partition_abstract: $out/drx_line.lef"
}
