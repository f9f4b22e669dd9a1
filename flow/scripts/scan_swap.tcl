# Scan flip-flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Find or make the net of the scan enable
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

source $::env(DRX_SCRIPTS)/scan_util.tcl

# Rebuild each plain flop as its scan twin, under the same name
set swapped 0
set reused 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch $dont_touch
    incr swapped
  } elseif {[string match sg13g2_sdf* $master_name]} {
    # Free the scan pins that synthesis tied
    foreach pin {SCE SCD} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      drop_idle_tie $net
    }
    incr reused
  } else {
    continue
  }
  [$inst findITerm SCE] connect $enable_net
}

puts "scan_swap: $swapped flops swapped, $reused scan flops from synthesis"
