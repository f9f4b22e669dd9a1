# Netlist from a placed DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(OUT)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances into $::env(OUT)"
