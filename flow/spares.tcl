# Spare cells

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/regions.tcl
read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {round($::env(SPARE_SQUARE) * $dbu)}]

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc set_area {cells} {
  set area 0.0
  foreach name $cells {
    set area [expr {$area + [area_of [find_master $name]]}]
  }
  return [expr {$area + [area_of [find_master $::env(SPARE_TIE)]]}]
}

# Cell area before spares, as the report counts it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}

# Placement regions: the top's strips, else the whole core
set regions [placement_regions $block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# Row spans inside a box that no macro covers, as {length x0 x1 y row}
proc free_spans {x0 y0 x1 y1} {
  set spans {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
      continue
    }
    set start [expr {max($x0, [$box xMin])}]
    set end [expr {min($x1, [$box xMax])}]
    if {$end <= $start} {
      continue
    }
    set pieces [list [list $start $end]]
    foreach macro $::macros {
      lassign $macro mx0 my0 mx1 my1
      if {[overlap $my0 $my1 [$box yMin] [$box yMax]] == 0} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$mx1 <= $p0 || $mx0 >= $p1} {
          lappend cut $piece
          continue
        }
        if {$mx0 > $p0} {
          lappend cut [list $p0 $mx0]
        }
        if {$mx1 < $p1} {
          lappend cut [list $mx1 $p1]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      lappend spans [list [expr {$p1 - $p0}] $p0 $p1 [$box yMin] $row]
    }
  }
  return $spans
}

# Place a set of cells side by side in a free span nearest a point, inputs tied low. Where no span holds
# the whole set, as in the narrow rows beside a macro, each cell goes to the nearest span with room for it.
proc place_set {prefix cells x y spans} {
  set names [concat [list $::env(SPARE_TIE)] $cells]
  set width 0
  foreach name $names {
    set width [expr {$width + [[find_master $name] getWidth]}]
  }
  set best {}
  foreach span $spans {
    lassign $span length x0 x1 row_y row
    if {$length < $width} {
      continue
    }
    set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $start $row_y $row]
      set best_distance $distance
    }
  }
  set positions {}
  if {$best ne {}} {
    lassign $best cursor row_y row
    foreach name $names {
      lappend positions [list $cursor $row_y $row]
      set cursor [expr {$cursor + [[find_master $name] getWidth]}]
    }
  } else {
    set used [dict create]
    foreach name $names {
      set cell_width [[find_master $name] getWidth]
      set best {}
      foreach span $spans {
        lassign $span length x0 x1 row_y row
        set key "$x0 $row_y"
        set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        if {$length - $taken < $cell_width} {
          continue
        }
        set distance [expr {abs($x0 + $taken - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list [expr {$x0 + $taken}] $row_y $row $key [expr {$taken + $cell_width}]]
          set best_distance $distance
        }
      }
      if {$best eq {}} {
        error "no free row for $prefix"
      }
      lassign $best cell_x row_y row key taken
      dict set used $key $taken
      lappend positions [list $cell_x $row_y $row]
    }
  }

  set tie [odb::dbInst_create $::block [find_master $::env(SPARE_TIE)] ${prefix}_tie]
  set low [odb::dbNet_create $::block ${prefix}_low]
  [$tie findITerm [lindex $::env(SPARE_TIE_PIN) 0]] connect $low
  [$tie findITerm VDD] connect [dict get $::supplies POWER]
  [$tie findITerm VSS] connect [dict get $::supplies GROUND]
  set placed [list $tie]
  set index 0
  foreach name $cells {
    set master [find_master $name]
    set inst [odb::dbInst_create $::block $master ${prefix}_$index]
    incr index
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        [$inst findITerm [$mterm getName]] connect [dict get $::supplies [$mterm getSigType]]
        continue
      }
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $::clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $::scan_enable
      } elseif {$pin ne "SI"} {
        $iterm connect $low
      }
    }
    lappend placed $inst
  }

  # Keep the gates and ties from repair; flops stay free, since the tree builder stops on a dont_touch sink
  foreach inst $placed position $positions {
    lassign $position cell_x row_y row
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($cell_x)}] $row_y
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return [llength $placed]
}

# Supplies by hand, since global_connect skips dont_touch cells
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Squares of each region that have free rows
set square_area [set_area $::env(SPARE_SQUARE_CELLS)]
set min_free [expr {2 * $square_area * $dbu * $dbu}]
set squares {}
dict for {region box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  set columns [expr {int(ceil(($rx1 - $rx0) / double($square)))}]
  set lines [expr {int(ceil(($ry1 - $ry0) / double($square)))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set x0 [expr {$rx0 + $i * $square}]
      set y0 [expr {$ry0 + $j * $square}]
      set x1 [expr {min($x0 + $square, $rx1)}]
      set y1 [expr {min($y0 + $square, $ry1)}]
      set spans [free_spans $x0 $y0 $x1 $y1]
      set free 0
      foreach span $spans {
        set free [expr {$free + [lindex $span 0] * double([[[lindex $span 4] getSite] getHeight])}]
      }
      if {$free < $min_free} {
        puts [format "  %s square %d,%d: no free rows" $region $i $j]
        continue
      }
      lappend squares [list spare_${region}_${i}_$j [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $spans]
    }
  }
}

# One set in every square; without clusters, the whole target spread evenly over them
set target [expr {$cell_area * $::env(FLOORPLAN_SPARE_PCT) / 100.0}]
set per_square 1
if {![llength $::env(SPARE_CLUSTERS)]} {
  set per_square [expr {max(1, round($target / $square_area / [llength $squares]))}]
}
set spare_area 0.0
set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach entry $squares {
  lassign $entry prefix x y spans
  for {set k 0} {$k < $per_square} {incr k} {
    set step [expr {($k + 1) / 2 * ($k % 2 ? 1 : -1)}]
    place_set [expr {$k ? "${prefix}_set$k" : $prefix}] $::env(SPARE_SQUARE_CELLS) $x [expr {$y + $step * $pitch}] $spans
    set spare_area [expr {$spare_area + $square_area}]
  }
}
puts [format "Spares: %d squares, %d sets each, %.1f um2" [llength $squares] $per_square $spare_area]

# Clusters where the respin's changes land, sharing the rest of the target area
set cluster_area [set_area $::env(SPARE_CLUSTER_CELLS)]
set clusters [llength $::env(SPARE_CLUSTERS)]
if {$clusters} {
  set sets [expr {max(1, round(($target - $spare_area) / $cluster_area / $clusters))}]
  set index 0
  foreach pattern $::env(SPARE_CLUSTERS) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {!$count} {
      error "spare cluster $pattern matches no cell"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set spans [free_spans [expr {$x - $square / 2}] [expr {$y - $square / 2}] \
      [expr {$x + $square / 2}] [expr {$y + $square / 2}]]
    # Spread the sets over rows around the cells' centre
    for {set k 0} {$k < $sets} {incr k} {
      set step [expr {($k + 1) / 2 * ($k % 2 ? 1 : -1)}]
      place_set spare_cluster_${index}_$k $::env(SPARE_CLUSTER_CELLS) $x [expr {$y + $step * $pitch}] $spans
      set spare_area [expr {$spare_area + $cluster_area}]
    }
    puts [format "  cluster %d: %d sets at (%.1f, %.1f) um over %d cells of %s" $index $sets \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $count $pattern]
    incr index
  }
}
puts [format "Spares: %.1f um2 in all, %.2f%% of %.1f um2 of cells" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Join new cells to the supplies
global_connect

write_stage
