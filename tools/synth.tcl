# Synthesis with gatesyn

# Take the key-value words of the make include
set options [dict create blackbox {} models {} threads 4 sdc_dir {}]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {top out sdc sources libs lefs} {
  if {![dict exists $options $key]} {
    error "synth.tcl: missing $key"
  }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synth: $top into $out"

# Pin the thread count
set_thread_count [dict get $options threads]

# Read the slow corner first, so its units hold
foreach lib [dict get $options libs] {
  read_liberty $lib
}
foreach lib [dict get $options models] {
  read_liberty $lib
}
foreach lef [dict get $options lefs] {
  read_lef $lef
}

# Bar cells the layout swaps in or never uses
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_antennanp sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the text, so the checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach module [dict get $options blackbox] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}[dict get $options sources]
link_design

if {[dict get $options sdc_dir] ne {}} {
  read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]
} else {
  read_sdc [dict get $options sdc]
}

# Map and report
puts "synth: mapping"
synthesize -effort medium -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_results

write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
