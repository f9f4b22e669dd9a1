# Final views of a routed level

set level $::env(LEVEL)
set out $::env(OUT)
set results $::env(RESULTS)
file mkdir $out

# Load the routed design with one corner's views
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb

# Drop the port drivers, which name the slow library
set source [open $results/6_final.sdc]
set kept [open $out/${level}_$::env(CORNER).sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $out/${level}_$::env(CORNER).sdc
set_propagated_clock [all_clocks]

# Hand on the layout and the netlist once
if {$::env(CORNER) eq "slow"} {
  write_def $out/$level.def
  write_verilog $out/$level.v
  puts "final_views: $out/$level.def $out/$level.v"
}

# Extract the wires for this corner's timing and reports
# The platform has one set of extraction rules. Resistance comes from the
# technology LEF, which holds the kit's values (20 ohm a cut), and the slow
# corner's capacitance is scaled up to its maximum, as sign-off extracts.
# With the rules' own resistance the long wires came out about half as
# resistive, and the worst paths 0.5 ns better, than sign-off found them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -lef_res
write_spef $out/${level}_$::env(CORNER).nominal.spef
set source [open $out/${level}_$::env(CORNER).nominal.spef]
set scaled [open $out/${level}_$::env(CORNER).spef w]
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
    set line "*C_UNIT [expr {$value * $::env(CAP_SCALE)}] $unit"
  }
  puts $scaled $line
}
close $source
close $scaled
file delete $out/${level}_$::env(CORNER).nominal.spef
read_spef $out/${level}_$::env(CORNER).spef
puts "final_views: $out/${level}_$::env(CORNER).spef"

# Report setup and hold at this corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $out/${level}_$::env(CORNER)_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $out/${level}_$::env(CORNER)_hold.txt
puts "final_views: $level $::env(CORNER) setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
  hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns,\
  tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
