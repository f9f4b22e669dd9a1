# Functional ECO on the routed top

set out $::env(OUT_DIR)
set prefix $::env(ECO_PREFIX)
set home $::env(ECO_HOME)
file mkdir $out
set fanout_limit 8

proc say {text} {
  puts "eco_top: $text"
}

# Load both corners and the routed layout of the frozen release
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Note every start cell with its place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
}
say "[dict size $start_cells] start cells"

# Note every net's pins, to find the wires that must go
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}
set pins_before [net_pins $block]

# Take the fill out, so that the rows are free for the new cells
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Edits of the patch
set new_cells {}
set new_registers {}
set sources [dict create]
set swept {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco* $name]} {
      error "eco_top: the layout has no net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_top: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco_top: $name exists already"
  }
  lappend ::new_cells [odb::dbInst_create $::block $cell $name]
}

proc eco_register {name master q_net} {
  eco_cell $name $master
  lappend ::new_registers [lindex $::new_cells end]
  [[lindex $::new_cells end] findITerm Q] connect [find_net $q_net]
}

proc eco_connect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_top: no cell $name"
  }
  [$inst findITerm $pin] connect [find_net $net]
}

proc eco_reconnect {name pin net} {
  set iterm [[$::block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

proc eco_source {name pin net} {
  dict set ::sources $pin $net
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_top: no cell $name to remove"
  }
  lappend ::swept $name
  odb::dbInst_destroy $inst
}

source $::env(PATCH)
say "[llength $new_cells] cells added by the patch, [llength $new_registers] of them registers,\
  [llength $swept] cells swept"

# Give the new cells their own buffer on each old net that they read, so
# that the old driver sees one load more and repair can size the new branch.
# Hung straight on the old nets, the new gates' wires left the read data
# 0.6 ns short behind drivers that must keep their size.
set start_nets [dict create]
dict for {name pins} $pins_before {
  dict set start_nets $name 1
}
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set $inst 1
}
set taps 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_set [$iterm getInst]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set tap [odb::dbInst_create $block [$db findMaster $::env(ECO_BUFFER_CELL)] ${prefix}_tap_$taps]
  set tap_net [odb::dbNet_create $block ${prefix}_tap_net_$taps]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend new_cells $tap
  incr taps
}
say "$taps old nets feed the new cells through buffers of their own"

# Drop the nets that the sweep left without pins
set dropped 0
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
say "$dropped nets without pins dropped"

# Centre of the new registers' neighbours, where their tree cells will stand
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Registers of the new registers' unit that already stand, to place the new
# ones among
set home_registers {}
foreach inst [$block getInsts] {
  if {[string match $home.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]
      && [lsearch -exact $new_registers $inst] < 0} {
    lappend home_registers $inst
  }
}
if {[llength $home_registers] == 0} {
  error "eco_top: $home has no registers"
}
set home_centre [centre $home_registers]
say "$home registers centred at [lmap value $home_centre {format %.1f [expr {$value / $dbu}]}] um"

# Place the new cells where their connections pull them, from that centre
set placed_at [dict create]
foreach inst $new_cells {
  dict set placed_at $inst $home_centre
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed_at $neighbour]} {
          lassign [dict get $placed_at $neighbour] nx ny
        } else {
          lassign [$neighbour getLocation] nx ny
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      dict set placed_at $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $placed_at $inst]
  $inst setPlacementStatus PLACED
}

# Spread the new cells from there by global placement, and legalize them,
# every start cell locked. Legalization alone packed them round the home unit
# and moved some 680 um.
set kept {}
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend kept $inst [lindex $entry 1]
  }
}
proc lock_start_cells {} {
  foreach {inst status} $::kept {
    $inst setPlacementStatus LOCKED
  }
}
proc release_start_cells {} {
  foreach {inst status} $::kept {
    $inst setPlacementStatus $status
  }
}
lock_start_cells
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY) -timing_driven
detailed_placement
release_start_cells

# Split the new registers into groups of the fanout limit, by place
proc groups_of {insts size} {
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ax == $bx ? ($ay - $by) : ($ax - $bx)}
  }}} $insts]
  set groups {}
  for {set index 0} {$index < [llength $sorted]} {incr index $size} {
    lappend groups [lrange $sorted $index [expr {$index + $size - 1}]]
  }
  return $groups
}
set groups [groups_of $new_registers $fanout_limit]
say "[llength $groups] groups of at most $fanout_limit new registers"

# Walk a buffer tree from its root net
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets {*}[tree_nets [$output getNet]]
          }
        }
      }
    }
  }
  return $nets
}

proc loads_of {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [list [$box xMin] [$box yMin]]
    }
  }
  return {0 0}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Hang one buffer a group on the candidate net nearest the groups with room
# for them, or on a new buffer under the nearest net with room for one
proc buffer_groups {what nets master pin groups} {
  set target [centre [concat {*}$groups]]
  set best ""
  set best_distance 0
  set needed [llength $groups]
  foreach net $nets {
    set spare [expr {$::fanout_limit - [loads_of $net]}]
    if {$spare >= $needed} {
      set gap [distance [driver_place $net] $target]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  set cell [$::db findMaster $master]
  if {$best eq ""} {
    foreach net $nets {
      if {[loads_of $net] < $::fanout_limit} {
        set gap [distance [driver_place $net] $target]
        if {$best eq "" || $gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
    }
    if {$best eq ""} {
      error "eco_top: no $what net with a spare load"
    }
    set trunk [odb::dbInst_create $::block $cell ${::prefix}_${what}_trunk]
    [$trunk findITerm A] connect $best
    set best [odb::dbNet_create $::block ${::prefix}_${what}_trunk_net]
    [$trunk findITerm X] connect $best
    $trunk setLocation {*}$target
    $trunk setPlacementStatus PLACED
    lappend ::new_cells $trunk
    say "$what: a new buffer under [[$trunk findITerm A] getNet] feeds the groups"
  }
  say "$what: [llength $groups] buffers on [$best getName], which had [loads_of $best] loads"
  set index 0
  set buffers {}
  foreach group $groups {
    set buffer [odb::dbInst_create $::block $cell ${::prefix}_${what}_$index]
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $::block ${::prefix}_${what}_net_$index]
    [$buffer findITerm X] connect $net
    foreach register $group {
      [$register findITerm $pin] connect $net
    }
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# Clock: new leaves under the parents of the home unit's own leaves, each
# group under the nearest parent with room for it. A new leaf takes the
# cell of the unit's leaf beside it.
set branch_leaves [dict create]
foreach register $home_registers {
  set net [[$register findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      dict incr branch_leaves $leaf
    }
  }
}
set candidates {}
foreach {leaf count} [lsort -stride 2 -index 1 -integer -decreasing $branch_leaves] {
  set parent_net [[$leaf findITerm A] getNet]
  if {$parent_net eq "NULL" || [dict exists $candidates $parent_net]} {
    continue
  }
  set spare [expr {$fanout_limit - [loads_of $parent_net]}]
  if {$spare > 0} {
    dict set candidates $parent_net [list $spare [[$leaf getMaster] getName] $count]
  }
}

# Give each group to the nearest of those branches with room left
set taken_by {}
foreach group $groups {
  set target [centre $group]
  set best ""
  set best_distance 0
  dict for {parent_net data} $candidates {
    if {[lindex $data 0] > 0} {
      set gap [distance [driver_place $parent_net] $target]
      if {$best eq "" || $gap < $best_distance} {
        set best $parent_net
        set best_distance $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco_top: no parents of $home leaves with room for [llength $groups] leaves"
  }
  dict set candidates $best [lreplace [dict get $candidates $best] 0 0 [expr {[lindex [dict get $candidates $best] 0] - 1}]]
  dict lappend taken_by $best $group
}
set clock_parents {}
dict for {parent_net taken} $taken_by {
  lassign [dict get $candidates $parent_net] spare leaf_master count
  lappend clock_parents [list $parent_net $leaf_master $taken]
  say "clock: [llength $taken] new leaves hang on [$parent_net getName] ([loads_of $parent_net] loads),\
    the parent of a $home leaf ($leaf_master) of $count registers"
}

# Each branch must come from the clock that synthesis gave the registers
set source_net [dict get $sources CLK]
foreach parent $clock_parents {
  set walk [lindex $parent 0]
  set inversions 0
  while {[$walk getBTermCount] == 0} {
    set driver ""
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco_top: the $home clock branch has no driver at [$walk getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      error "eco_top: the $home clock branch passes [$driver getName] ($master)"
    }
    set walk [[$driver findITerm A] getNet]
  }
  if {[$walk getName] ne $source_net || $inversions % 2 != 0} {
    error "eco_top: the $home branch starts at [$walk getName] with $inversions inversions, not at $source_net"
  }
  say "clock: the branch of [[lindex $parent 0] getName] comes from [$walk getName] through $inversions inverters"
}

# The new leaves hang on the branch nets themselves, beside the unit's own
# leaves, so that their registers see the same number of tree stages
set clock_leaves {}
set index 0
foreach parent $clock_parents {
  lassign $parent parent_net leaf_master taken
  set what [expr {$index == 0 ? "clock_leaf" : "clock_leaf$index"}]
  lappend clock_leaves {*}[buffer_groups $what [list $parent_net] $leaf_master CLK $taken]
  incr index
}
foreach leaf $clock_leaves {
  [[$leaf findITerm X] getNet] setSigType CLOCK
}

# Reset and scan enable: buffers of a fanout of 8 at most from their trees
set reset_root [$block findNet [dict get $sources RESET_B]]
if {$reset_root eq "NULL"} {
  error "eco_top: no reset net [dict get $sources RESET_B]"
}
buffer_groups reset [tree_nets $reset_root] $::env(ECO_BUFFER_CELL) RESET_B $groups
set enable_root [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
buffer_groups scan_enable [tree_nets $enable_root] $::env(ECO_BUFFER_CELL) SCE $groups

# Scan: stitch the new registers, nearest first, into the core chain whose
# link they lengthen least
set chains {}
set source [open $::env(CHAINS_IN)]
foreach line [split [read $source] \n] {
  if {[llength $line] == 3} {
    lappend chains $line
  }
}
close $source
set order {}
set left $new_registers
set here $home_centre
while {[llength $left] > 0} {
  set best 0
  set best_distance -1
  foreach register $left {
    set gap [distance [$register getLocation] $here]
    if {$best_distance < 0 || $gap < $best_distance} {
      set best_distance $gap
      set best [lsearch -exact $left $register]
    }
  }
  set register [lindex $left $best]
  lappend order $register
  set here [$register getLocation]
  set left [lreplace $left $best $best]
}
set first [[lindex $order 0] getLocation]
set last [[lindex $order end] getLocation]
set best ""
for {set index 0} {$index < [llength $chains] - 1} {incr index} {
  lassign [lindex $chains $index] chain clock name
  lassign [lindex $chains [expr {$index + 1}]] next_chain next_clock next_name
  if {$clock ne $::env(ECO_SCAN_CLOCK) || $chain ne $next_chain} {
    continue
  }
  set from [$block findInst $name]
  set to [$block findInst $next_name]
  if {$from eq "NULL" || $to eq "NULL"} {
    error "eco_top: chain $chain names $name or $next_name, which the layout lacks"
  }
  set cost [expr {[distance [$from getLocation] $first] + [distance $last [$to getLocation]]
                  - [distance [$from getLocation] [$to getLocation]]}]
  if {$best eq "" || $cost < $best_cost} {
    set best $index
    set best_cost $cost
  }
}
if {$best eq ""} {
  error "eco_top: no $::env(ECO_SCAN_CLOCK) chain"
}
lassign [lindex $chains $best] chain clock name
lassign [lindex $chains [expr {$best + 1}]] next_chain next_clock next_name
set to [$block findInst $next_name]
set scan_net [[$to findITerm SCD] getNet]
[$to findITerm SCD] disconnect
foreach register $order {
  [$register findITerm SCD] connect $scan_net
  set scan_net [[$register findITerm Q] getNet]
}
[$to findITerm SCD] connect $scan_net
say "scan: [llength $order] registers into chain $chain between $name and $next_name,\
  [format %.1f [expr {$best_cost / $dbu}]] um longer"
set report [open $out/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  puts $report [lindex $chains $index]
  if {$index == $best} {
    foreach register $order {
      puts $report [list $chain $clock [$register getName]]
    }
  }
}
close $report

# Legalize the tree buffers beside the placed patch: every start cell is
# locked meanwhile
lock_start_cells
detailed_placement
release_start_cells
check_placement -verbose

# Power pins of the new cells
global_connect

# Route the changed nets: their old wires go first
set pins_after [net_pins $block]
set changed 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
say "$changed nets to route"
set ::eco_changed_nets $changed
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args -output_drc $out/eco_route_drc.rpt

# List the start cells that stay, for the repair that follows
set listing [open $out/start_cells.txt w]
foreach {inst status} $kept {
  puts $listing [list [$inst getName] $status]
}
close $listing

# Keep this stage's database
write_db $out/eco_1_route.odb
say "wrote $out/eco_1_route.odb"
