# Floorplan and scan check

# The specification's targets for each level
set targets {
  opu_slice {utilization_pct 53 top_layer M5}
  opu_geometry {utilization_pct 52 top_layer M5}
  opu_top {top_layer M7}
}

set level $::env(LEVEL)
set target [dict get $targets $level]
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

puts "Checking $level in $::env(INPUT)"

# Utilization as the sign-off placement check counts it: cells, taps and macros over the core
if {[dict exists $target utilization_pct]} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set limit [dict get $target utilization_pct]
  puts [format "  utilization %.2f%% (at most %s%%)" $utilization $limit]
  if {$utilization > $limit} {
    fail [format "utilization %.2f%% is above the specification's %s%%" $utilization $limit]
  }
  if {$::env(FLOORPLAN_UTILIZATION_PCT) != $limit} {
    fail "FLOORPLAN_UTILIZATION_PCT is $::env(FLOORPLAN_UTILIZATION_PCT), not the specification's $limit"
  }
}

# Routing layers: the settings and every pin and supply shape stay at or below the level's top layer
set top_layer [dict get $target top_layer]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
puts "  top layer $top_layer"
if {[lindex $::env(ROUTING_LAYERS) 1] ne $top_layer} {
  fail "ROUTING_LAYERS ends at [lindex $::env(ROUTING_LAYERS) 1], not $top_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        fail "supply net [$net getName] has a shape on [$layer getName], above $top_layer"
        break
      }
    }
  }
}

# Pins on the edges and spans that the settings give
set edges {south bottom north top west left east right}
set die [$block getDieArea]
proc expand_ports {pattern} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set checked {}
set misplaced 0
foreach group $::env(FLOORPLAN_PINS) {
  lassign $group side anchor from to patterns
  if {$anchor eq "die"} {
    set span [list [$die xMin] [$die xMax]]
    if {$side in {west east}} {
      set span [list [$die yMin] [$die yMax]]
    }
  } else {
    set box [[$block findInst $anchor] getBBox]
    set span [list [$box xMin] [$box xMax]]
    if {$side in {west east}} {
      set span [list [$box yMin] [$box yMax]]
    }
  }
  lassign $span low high
  set start [expr {$low + $from * ($high - $low) - $dbu}]
  set end [expr {$low + $to * ($high - $low) + $dbu}]
  foreach pattern $patterns {
    foreach name [expand_ports $pattern] {
      if {$name in $checked} {
        continue
      }
      lappend checked $name
      set bterm [$block findBTerm $name]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      switch $side {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xCenter] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xCenter] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yCenter] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yCenter] }
      }
      if {!$on_edge || $along < $start || $along > $end} {
        fail [format "pin %s is at (%.2f, %.2f), off its %s span %.2f to %.2f um" $name \
          [microns [$box xCenter]] [microns [$box yCenter]] $side [microns $start] [microns $end]]
        incr misplaced
      }
    }
  }
}
puts "  [llength $checked] pins on their edges, $misplaced misplaced"

# Macros: orientation and side as the settings place them, and nothing placed in their keep-outs
set core [$block getCoreArea]
set macros {}
if {[info exists ::env(FLOORPLAN_MACROS)]} {
  foreach stack $::env(FLOORPLAN_MACROS) {
    lassign $stack position orientation master pattern edge
    if {$edge eq ""} {
      set edge south
    }
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match $pattern [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      incr found
      lappend macros $inst
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orientation} {
        fail "macro [$inst getName] is [$inst getOrient], not $orientation"
      }
      if {($position eq "west" && [$box xMin] != [$core xMin]) || ($position eq "east" && [$box xMax] != [$core xMax])} {
        fail "macro [$inst getName] is not flush with the $position edge of the core"
      }
      set stack_low [expr {$found == 1 ? [$box yMin] : min($stack_low, [$box yMin])}]
      set stack_high [expr {$found == 1 ? [$box yMax] : max($stack_high, [$box yMax])}]
    }
    # A stack stands within one M4 pitch of its edge, the step that puts its pins on tracks
    if {$found && (($edge eq "south" && $stack_low - [$core yMin] > 0.048 * $dbu) ||
                   ($edge eq "north" && [$core yMax] - $stack_high > 0.048 * $dbu))} {
      fail "macro stack $pattern does not stand at the $edge edge of the core"
    }
    if {!$found} {
      fail "no $master matches $pattern"
    }
  }
}
if {[info exists ::env(FLOORPLAN_PARTITIONS)]} {
  set places $::env(FLOORPLAN_PARTITIONS)
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  foreach inst $partitions place $places {
    lassign $place master orientation
    if {$inst eq "" || $master eq "" || [[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orientation} {
      fail "partitions west to east differ from FLOORPLAN_PARTITIONS at [expr {$inst eq {} ? {?} : [$inst getName]}]"
    }
    lappend macros $inst
  }
}
set halo [expr {round($::env(FLOORPLAN_HALO) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in macro keep-outs"
}
puts "  [llength $macros] macros, $intruders cells in their keep-outs"

# Scan: every flop a scan flop, but for the synchronizer stages that stay plain
set channel [open $::env(PLAIN_FLOPS)]
set plain [string trim [read $channel]]
close $channel
set plain [expr {$plain eq "" ? {} : [split $plain "\n"]}]
set scan 0
set plain_found 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[$inst getName] in $plain} {
    incr plain_found
    if {[string match SDF* $master]} {
      fail "synchronizer stage [$inst getName] is a scan flop"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      fail "scan flop [$inst getName] has no scan enable"
    }
  } else {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
if {$plain_found != [llength $plain]} {
  fail "[llength $plain] synchronizer stages listed, $plain_found found"
}
puts "  $scan scan flops, $plain_found synchronizer stages plain"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
