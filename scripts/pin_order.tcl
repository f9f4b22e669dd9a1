# Pin order of the routed levels

proc say {text} {
  puts "pin_order: $text"
}

proc fail {text} {
  puts "pin_order: FAIL $text"
  exit 1
}

proc given {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "the environment sets no $name"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Match a name against SDC patterns, where only * and ? are wild
proc sdc_match {patterns name} {
  foreach pattern $patterns {
    set expression [string map {\\* .* \\? .} [regsub -all {[][\\^$.|+(){}*?]} $pattern {\\&}]]
    if {[regexp "^$expression\$" $name]} {
      return 1
    }
  }
  return 0
}

# Read which clock times each port in one mode's stand-alone SDC
# The file holds plain SDC commands only, so each runs against stand-ins
# that collect the clock sources, the clocks of the port delays and the
# ports under case analysis.
proc port_clocks {path ports inputs outputs} {
  set file [open [readable $path]]
  set text [read $file]
  close $file
  set child [interp create]
  interp eval $child {proc unknown args {}}
  interp alias $child get_ports {} ::match_ports $ports
  interp alias $child all_inputs {} ::match_ports $inputs *
  interp alias $child all_outputs {} ::match_ports $outputs *
  interp alias $child get_clocks {} ::plain
  interp alias $child record {} ::record_port
  interp eval $child {
    proc create_clock args {
      set name [lindex $args [expr {[lsearch $args -name] + 1}]]
      foreach port [lindex $args end] {
        record $port clock "clock ($name)"
      }
    }
    proc port_delay args {
      set index [lsearch $args -clock]
      set clock [lindex $args $index+1]
      foreach port [lindex $args end] {
        record $port delay $clock
      }
    }
    proc set_input_delay args {port_delay {*}$args}
    proc set_output_delay args {port_delay {*}$args}
    proc set_case_analysis {value ports} {
      foreach port $ports {
        record $port constant "constant $value"
      }
    }
  }
  set ::found [dict create]
  interp eval $child $text
  interp delete $child
  return $::found
}

proc match_ports {ports args} {
  set patterns [lindex $args end]
  if {$patterns eq "-no_clocks"} {
    set patterns *
  }
  lmap port $ports {
    if {![sdc_match $patterns $port]} continue
    set port
  }
}

proc plain {args} {
  lindex $args end
}

proc record_port {port kind value} {
  set values {}
  if {[dict exists $::found $port $kind]} {
    set values [dict get $::found $port $kind]
  }
  if {$value ni $values} {
    lappend values $value
  }
  dict set ::found $port $kind $values
}

# Say how one mode times a port
proc timing_of {found port} {
  if {![dict exists $found $port]} {
    return "none/async"
  }
  set entry [dict get $found $port]
  foreach kind {clock delay constant} {
    if {[dict exists $entry $kind]} {
      return [join [dict get $entry $kind] ", "]
    }
  }
  return "none/async"
}

# Write one reStructuredText table
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]] $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

# Fill a paragraph to lines of at most 100 characters
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Read a setting of the level's flow configuration
proc config_value {path name} {
  set file [open [readable $path]]
  set value ""
  foreach line [split [read $file] \n] {
    regexp "^export\\s+$name\\s*:?=\\s*(.*)\$" $line -> value
  }
  close $file
  return [string trim $value]
}

set out [given OUT]
set levels [given LEVELS]
set modes [given MODES]
set titles {drx_top {Top level} drx_line {Line partition}}

# Name the commit and the runs
set commit [string trim [exec git rev-parse --short HEAD]]
set dirty [expr {[string trim [exec git status --porcelain]] ne "" ? ", work tree dirty" : ""}]
set runs [lmap level $levels {
  set run [expr {[info exists ::env(RUN_$level)] && $::env(RUN_$level) ne "" ? "run $::env(RUN_$level)" : "run not named"}]
  set def [readable [given DEF_$level]]
  string cat "$level ($run, DEF of " [clock format [file mtime $def] -format "%Y-%m-%d %H:%M UTC" -timezone UTC] ")"
}]

set page [list "Pin order" "=========" "" \
  [paragraph "This page is generated by scripts/pin_order.tcl (``make pins``) from the routed layouts of\
    [join $runs { and }], at commit $commit$dirty. Edit the script or the layout, never this page."] "" \
  [paragraph "Each level's signal pins are listed edge by edge, from west to east along the north and south\
    edges and from south to north along the west and east edges. Positions are the pin centres in um\
    from the level's lower left corner. The clock columns give, for each mode's stand-alone SDC of the\
    hand-off, the clock whose input or output delay names the pin, \"clock\" for a clock source,\
    \"constant\" for a pin under case analysis and \"none/async\" for a pin that only a bound or no\
    constraint covers."] ""]

foreach level $levels {
  say "reading $level"

  # Load the level into a database of its own
  set db [odb::dbDatabase_create]
  foreach lef [given LEFS_$level] {
    odb::read_lef $db [readable $lef]
  }
  odb::read_def [$db getTech] [readable [given DEF_$level]]
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "[given DEF_$level] holds [$block getName], not $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Collect the signal pins with their edge, layer and centre
  set pins {}
  set inputs {}
  set outputs {}
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    lappend names $name
    if {$direction eq "input"} {
      lappend inputs $name
    } elseif {$direction eq "output"} {
      lappend outputs $name
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {![llength $boxes]} {
      fail "$level pin $name has no shape"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
      set side north
      set along $x
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
      set along $x
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
      set along $y
    } else {
      fail "$level pin $name at ($x, $y) is on no edge of the die"
    }
    dict set pins $name [dict create direction $direction side $side along $along x $x y $y \
      layer [[$box getTechLayer] getName]]
  }
  say "$level: [dict size $pins] signal pins"

  # Read each mode's clocks
  set timing {}
  foreach mode $modes {
    dict set timing $mode [port_clocks [given SDC_${level}_$mode] $names $inputs $outputs]
  }

  set width [format %.2f [expr {([$die xMax] - [$die xMin]) / double($dbu)}]]
  set height [format %.2f [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
  set title "[dict get $titles $level] (``$level``)"
  lappend page $title [string repeat - [string length $title]] "" \
    [paragraph "The die is $width um wide and $height um high and has [dict size $pins] signal pins."] ""

  # Describe the paired buses, whose order the neighbour sets
  set pairs [config_value [given CONFIG_$level] PAIRED_PINS]
  foreach {first second} $pairs {
    set bits {}
    foreach name [dict keys $pins] {
      if {[regexp "^${first}\\\[(\\d+)\\\]\$" $name -> bit]} {
        lappend bits $bit
      }
    }
    set bits [lsort -integer $bits]
    if {![llength $bits]} {
      fail "$level has no pins of the paired bus $first"
    }
    set described {}
    foreach bus [list $first $second] {
      set sides [lsort -unique [lmap bit $bits {dict get $pins $bus\[$bit\] side}]]
      set places [lmap bit $bits {dict get $pins $bus\[$bit\] along}]
      if {[lsort -real $places] eq $places} {
        set order "increasing bit order"
      } elseif {[lsort -real -decreasing $places] eq $places} {
        set order "decreasing bit order"
      } else {
        set order "no bit order"
      }
      set low [dict get $pins $bus\[[lindex $bits 0]\]]
      set high [dict get $pins $bus\[[lindex $bits end]\]]
      set axis [expr {[dict get $low side] in {west east} ? "y" : "x"}]
      set direction [expr {$axis eq "y" ? "from south to north" : "from west to east"}]
      set pitch [expr {([dict get $high along] - [dict get $low along]) / max(1, [llength $bits] - 1)}]
      lappend described "``$bus\[[lindex $bits 0]:[lindex $bits end]\]`` lies on the [join $sides {, }] edge in $order\
        $direction, ``$bus\[[lindex $bits 0]\]`` at $axis = [format %.3f [dict get $low along]] um and\
        ``$bus\[[lindex $bits end]\]`` at $axis = [format %.3f [dict get $high along]] um, [format %.2f $pitch] um apart\
        on average."
    }
    set level_pairs [lmap bit $bits {
      expr {abs([dict get $pins $first\[$bit\] along] - [dict get $pins $second\[$bit\] along]) < 1e-6}
    }]
    if {0 ni $level_pairs} {
      lappend described "Each ``$second\[i\]`` stands level with ``$first\[i\]``."
    } else {
      lappend described "Some bits of ``$second`` do not stand level with the same bits of ``$first``."
    }
    set heading "Paired buses ``$first`` and ``$second``"
    lappend page $heading [string repeat ~ [string length $heading]] "" [paragraph [join $described { }]] ""
    say "$level: [join $described { }]"
  }

  # Write a table for each edge
  foreach side {north south west east} {
    set rows {}
    set edge [dict filter $pins script {name pin} {expr {[dict get $pin side] eq $side}}]
    set order [lsort -real -index 1 [lmap name [dict keys $edge] {list $name [dict get $edge $name along]}]]
    foreach entry $order {
      set name [lindex $entry 0]
      set pin [dict get $edge $name]
      set row [list "``$name``" [dict get $pin direction] [dict get $pin layer] \
        [format %.3f [dict get $pin x]] [format %.3f [dict get $pin y]]]
      foreach mode $modes {
        lappend row [timing_of [dict get $timing $mode] $name]
      }
      lappend rows $row
    }
    if {![llength $rows]} {
      continue
    }
    set heading "[string totitle $side] edge"
    lappend page $heading [string repeat ~ [string length $heading]] "" \
      [rst_table [concat {Pin Direction Layer {x (um)} {y (um)}} [lmap mode $modes {string cat "Clock, $mode"}]] $rows] ""
  }
  odb::dbDatabase_destroy $db
}

set file [open $out w]
puts -nonewline $file [join $page \n]
close $file
say "wrote $out"
