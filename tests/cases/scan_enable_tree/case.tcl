# Scan enable tree on the placed partition and on bad copies of it

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Put an inverter in front of the first scan enable pin
if {$::env(CASE) eq "inverted"} {
  set victim NULL
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set victim $pin
      break
    }
  }
  if {$victim eq "NULL"} {
    error "case: no scan enable pin"
  }
  set net [$victim getNet]
  set master [[ord::get_db] findMaster sg13g2_inv_1]
  set inverter [odb::dbInst_create $block $master case_inverter]
  $inverter setLocation {*}[[$victim getInst] getLocation]
  $inverter setPlacementStatus PLACED
  set inverted [odb::dbNet_create $block case_inverted]
  $victim disconnect
  $victim connect $inverted
  [$inverter findITerm Y] connect $inverted
  [$inverter findITerm A] connect $net
  puts "case: [[$victim getInst] getName] now sees scan_en through an inverter"
}

proc hook {} {
  source $::env(HOOK)
}
hook
puts "case: $::env(CASE) built"
