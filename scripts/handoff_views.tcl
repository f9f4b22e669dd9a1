# Hand-off views of a routed level

proc say {text} {
  puts "handoff_views: $text"
}

proc fail {text} {
  puts "handoff_views: FAIL $text"
  exit 1
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

foreach name {LEVEL CORNER CORNER_LIBS RESULTS OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "the environment sets no $name"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# Load the routed database with this corner's views
foreach lib $::env(CORNER_LIBS) {
  read_liberty [readable $lib]
}
read_db [readable $::env(RESULTS)/6_final.odb]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(RESULTS)/6_final.odb holds [$block getName], not $level"
}

# Write the netlists and the abstract once, with the slow corner
if {[info exists ::env(NETLISTS)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $out/${level}_physical.v
  write_verilog -remove_cells $physical $out/$level.v
  say "$out/${level}_physical.v"
  say "$out/$level.v, without [join $physical {, }]"
}

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  say "$out/$level.lef"
}

# Write this corner's timing view from the routed wires
# As for the partition, the view comes from the flow's final SDC without the
# port drivers, which the model would count into every arc.
if {[info exists ::env(SPEF)]} {
  file mkdir $::env(WORK)
  read_spef [readable $::env(SPEF)]
  set source [open [readable $::env(RESULTS)/6_final.sdc]]
  set model_sdc [file join $::env(WORK) ${level}_${corner}_model.sdc]
  set kept [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $kept $line
    }
  }
  close $source
  close $kept
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  say "$out/${level}_$corner.lib"
}
