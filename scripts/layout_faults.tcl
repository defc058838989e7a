# Layout check faults

# Writes a copy of a good database with one fault of each kind that the layout check must find.
source $::env(FLOW_DIR)/regions.tcl
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {round($::env(SPARE_SQUARE) * $dbu)}]

proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

proc centre_in {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Delete a cell, releasing it and its nets from dont_touch first
proc delete_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# Spare cells by kind
proc spares_of {kind} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
      continue
    }
    if {($kind eq "flop") == [string match SDFH* $master]} {
      lappend found $inst
    }
  }
  return $found
}

# Placement regions as the spare placement finds them
set regions [placement_regions $block]

# Squares of one spare set each, away from the clusters
set clustered {}
foreach inst [$block getInsts] {
  if {[string match spare_cluster_* [$inst getName]]} {
    lappend clustered $inst
  }
}
set chosen {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_([a-z]+)_(\d+)_(\d+)_tie$} [$inst getName] -> region i j] || $region eq "cluster"} {
    continue
  }
  lassign [dict get $regions $region] rx0 ry0 rx1 ry1
  set box [list [expr {$rx0 + $i * $square}] [expr {$ry0 + $j * $square}] \
    [expr {min($rx0 + ($i + 1) * $square, $rx1)}] [expr {min($ry0 + ($j + 1) * $square, $ry1)}]]
  set near 0
  foreach cell $clustered {
    if {[centre_in $cell $box]} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend chosen [list "$region $i,$j" $box]
  }
  if {[llength $chosen] == 3} {
    break
  }
}
if {[llength $chosen] < 3} {
  error "fewer than three spare squares away from the clusters"
}
lassign $chosen without_gates without_clock off_chain

# Delete the spare gates of one square
set deleted 0
foreach inst [spares_of gate] {
  if {[centre_in $inst [lindex $without_gates 1]]} {
    delete_cell $inst
    incr deleted
  }
}
puts "FAULT spare square [lindex $without_gates 0]: $deleted spare gates deleted"

# Leave the clock pins of one square's spare flops open
foreach inst [spares_of flop] {
  if {[centre_in $inst [lindex $without_clock 1]]} {
    [$inst findITerm CLK] disconnect
    puts "FAULT spare flop [$inst getName]: clock pin left open"
  }
}

# Take one square's spare flops off the chain, joining the chain around each
foreach inst [spares_of flop] {
  if {![centre_in $inst [lindex $off_chain 1]]} {
    continue
  }
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm QN] disconnect
  if {$scan_in ne "NULL" && $scan_out ne "NULL"} {
    foreach iterm [$scan_out getITerms] {
      $iterm disconnect
      $iterm connect $scan_in
    }
    foreach bterm [$scan_out getBTerms] {
      $bterm connect $scan_in
    }
  }
  puts "FAULT spare flop [$inst getName]: taken off its chain"
}

# Delete clustered and extra spare gates until the spare share is under 1.9%
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area_of $master]}]
    }
  }
}
set extra {}
foreach inst [spares_of gate] {
  if {[regexp {^spare_cluster_|_set\d+_} [$inst getName]]} {
    lappend extra $inst
  }
}
set extra [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $extra]
set deleted 0
foreach inst $extra {
  if {$spare_area < 0.019 * $cell_area} {
    break
  }
  set area [area_of [$inst getMaster]]
  set spare_area [expr {$spare_area - $area}]
  set cell_area [expr {$cell_area - $area}]
  delete_cell $inst
  incr deleted
}
if {$spare_area >= 0.019 * $cell_area} {
  error "deleting every clustered and extra spare gate leaves the spare share at 1.9% or more"
}
puts [format "FAULT spare share: %d clustered and extra spare gates deleted, %.2f%% left" $deleted \
  [expr {100.0 * $spare_area / $cell_area}]]

if {[info exists ::env(FLOORPLAN_STRIPS)]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

  # Make the die four times as wide as it is tall
  set die [$block getDieArea]
  set outline [odb::Rect]
  $outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx] / 4}]
  $block setDieArea $outline
  puts "FAULT outline: die made [expr {[$die dx] / 4 / double($dbu)}] um tall"

  # Move the easternmost partition 11 um east
  set moved [lindex $partitions end]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 11 * $dbu}] $y
  $moved setPlacementStatus FIRM
  puts "FAULT channel west of [$moved getName]: widened by 11 um"

  # Put a short row in the channel between the first two partitions
  set west_box [[lindex $partitions 0] getBBox]
  set east_box [[lindex $partitions 1] getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  set sites [expr {([$east_box xMin] - [$west_box xMax]) / [$site getWidth] - 1}]
  set y [expr {[$west_box yMin] + 100 * [$site getHeight]}]
  odb::dbRow_create $block ROW_channel_0 $site [expr {[$west_box xMax] + [$site getWidth] / 2}] $y R0 HORIZONTAL \
    $sites [$site getWidth]
  puts "FAULT channel east of [[lindex $partitions 0] getName]: row of $sites sites added"

  # Narrow the view of the widest partition by 1 um
  set widest [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] getDX] - [[$a getBBox] getDX]}}}} \
    $partitions] 0]
  set master [$widest getMaster]
  $master setWidth [expr {[$master getWidth] - $dbu}]

  # Move the partition away and back, since only a move makes its box follow the narrower view
  lassign [$widest getLocation] x y
  $widest setPlacementStatus PLACED
  $widest setLocation [expr {$x + 1}] $y
  $widest setLocation $x $y
  $widest setPlacementStatus FIRM
  puts "FAULT partition [$widest getName]: view [$master getName] narrowed by 1 um"
} else {
  # Widen the die by 1 um
  set die [$block getDieArea]
  set outline [odb::Rect]
  $outline init [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]
  $block setDieArea $outline
  puts "FAULT partition die: widened by 1 um"

  # Add unplaced buffers worth a tenth of the core
  set buffer [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
  set core [$block getCoreArea]
  set count [expr {int(ceil(0.1 * [$core dx] * double([$core dy]) / ($dbu * $dbu) / [area_of $buffer]))}]
  for {set k 0} {$k < $count} {incr k} {
    odb::dbInst_create $block $buffer fault_buffer_$k
  }
  puts [format "FAULT utilization: %d %s added, %.1f um2" $count [$buffer getName] [expr {$count * [area_of $buffer]}]]
}

write_db $::env(OUTPUT)
puts "Wrote $::env(OUTPUT)"
