# Routed DEF without fill

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Take the fill out, so that an area table counts the routed cells alone
remove_fillers
write_def $::env(OUT)
puts "def_without_fill: wrote $::env(OUT)"
