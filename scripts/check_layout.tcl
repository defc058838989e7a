# Layout target check

# The specification's targets for each level
set targets {
  opu_slice {utilization_pct 53}
  opu_geometry {utilization_pct 52}
  opu_top {aspect_ratio 5.0 channel_max_um 12}
}

# About 5:1 is taken as within a tenth of 5
set aspect_tolerance 0.1
set spare_pct_low 2.0
set spare_pct_high 3.0
set spare_gates 6

set failures 0
set plan [file normalize [file join [file dirname [info script]] .. doc plan.rst]]

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc finish {} {
  if {$::failures} {
    puts "Layout check: $::failures failed"
    exit 1
  }
  puts "Layout check: passed"
  exit 0
}

# Run one check, failing it when it can't be evaluated
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    fail "$name can't be evaluated: $message"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc count_of {entry key} {
  return [expr {[dict exists $entry $key] ? [dict get $entry $key] : 0}]
}

proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# Level and database
if {![info exists ::env(LEVEL)] || ![dict exists $targets $::env(LEVEL)]} {
  fail "LEVEL is [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : {not set}}], not one of [dict keys $targets]"
  finish
}
set level $::env(LEVEL)
set target [dict get $targets $level]
if {![info exists ::env(INPUT)] || [catch {
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/regions.tcl
  read_db $::env(INPUT)
} message]} {
  fail "database can't be read: [expr {[info exists ::env(INPUT)] ? $message : {INPUT is not set}}]"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database $::env(INPUT) holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]
puts "Checking $level in $::env(INPUT)"

# Rows and the site that they use
set rows [$block getRows]
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
} else {
  fail "no placement rows"
}

# Placement regions: the top's strips, else the whole core
set regions [placement_regions $block]

# Partitions and macros, west to east
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $blocks]

# Partition sizes from the floorplan table of the specification
proc floorplan_sizes {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set start [lsearch -exact $lines Floorplan]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
    error "$path has no Floorplan section"
  }
  set sizes [dict create]
  foreach line [lrange $lines $start+2 end] {
    if {[regexp {^[-~]{3,}$} $line]} {
      break
    }
    if {[regexp {^``(u_[a-z0-9_]+)``\s.*\s([0-9.]+) x ([0-9.]+)(,.*)?\s*$} $line -> name width height]} {
      dict set sizes $name [list $width $height]
    }
  }
  if {![dict size $sizes]} {
    error "the Floorplan section of $path has no table of partitions"
  }
  return $sizes
}

# Compare a box with a table size, within a site across and a row up
proc size_check {name box_width box_height size} {
  lassign $size width height
  set measured_width [microns $box_width]
  set measured_height [microns $box_height]
  set figures [format "%.3f x %.3f um, the floorplan table's %s x %s um" $measured_width $measured_height $width $height]
  if {abs($measured_width - $width) > [microns $::site_width] + 1e-6 ||
      abs($measured_height - $height) > [microns $::row_height] + 1e-6} {
    fail [format "partition %s is %s, more than a site (%.3f um) or a row (%.3f um) off" $name $figures \
      [microns $::site_width] [microns $::row_height]]
  } else {
    pass "partition $name is $figures"
  }
}

# Outline
if {[dict exists $target aspect_ratio]} {
  check outline {
    set die [$block getDieArea]
    set ratio [expr {[$die dx] / double([$die dy])}]
    set expected [dict get $target aspect_ratio]
    set low [expr {$expected * (1 - $aspect_tolerance)}]
    set high [expr {$expected * (1 + $aspect_tolerance)}]
    set figures [format "die %.3f x %.3f um, aspect ratio %.2f (the specification's about %.0f:1, %.2f to %.2f)" \
      [microns [$die dx]] [microns [$die dy]] $ratio $expected $low $high]
    if {$ratio < $low || $ratio > $high} {
      fail "outline $figures"
    } else {
      pass "outline $figures"
    }
  }
}

# Partition sizes: the die at a partition, each partition's box at the top
check "partition size" {
  set sizes [floorplan_sizes $plan]
  if {![llength $rows]} {
    error "no rows give the site"
  }
  if {[dict exists $target channel_max_um]} {
    set found {}
    foreach inst $blocks {
      set name [$inst getName]
      if {![dict exists $sizes $name]} {
        fail "partition $name has no row in the floorplan table"
        continue
      }
      lappend found $name
      size_check $name [[$inst getBBox] getDX] [[$inst getBBox] getDY] [dict get $sizes $name]
    }
    dict for {name size} $sizes {
      if {$name ni $found} {
        fail "partition $name of the floorplan table is not in the database"
      }
    }
  } else {
    set instance_pattern "u_[regsub {^opu_} $level {}]"
    set size {}
    dict for {name entry} $sizes {
      if {[regexp "^$instance_pattern\\d*\$" $name]} {
        if {$size ne {} && $entry ne $size} {
          error "the floorplan table gives $instance_pattern two sizes, $size and $entry"
        }
        set size $entry
      }
    }
    if {$size eq {}} {
      error "the floorplan table has no row for $instance_pattern"
    }
    size_check "$level die" [[$block getDieArea] dx] [[$block getDieArea] dy] $size
  }
}

# Channels between the west strip and the partitions, and between partitions
if {[dict exists $target channel_max_um]} {
  check channels {
    set minimum $::env(FLOORPLAN_CHANNEL)
    set maximum [dict get $target channel_max_um]
    if {[llength $blocks] < 2} {
      error "[llength $blocks] partitions in the database"
    }
    if {![dict exists $regions west]} {
      error "no rows of the west strip"
    }
    set neighbours [list [list "west strip" [dict get $regions west]]]
    foreach inst $blocks {
      set box [$inst getBBox]
      lappend neighbours [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    for {set i 1} {$i < [llength $neighbours]} {incr i} {
      lassign [lindex $neighbours $i-1] west_name west_box
      lassign [lindex $neighbours $i] east_name east_box
      set x0 [lindex $west_box 2]
      set x1 [lindex $east_box 0]
      set y0 [expr {max([lindex $west_box 1], [lindex $east_box 1])}]
      set y1 [expr {min([lindex $west_box 3], [lindex $east_box 3])}]
      set width [microns [expr {$x1 - $x0}]]

      # Count rows that reach into the channel
      set inside 0
      foreach row $rows {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          incr inside
        }
      }
      set figures [format "channel %s to %s at x = %.3f um: %.3f um wide, rows inside: %d (%s to %s um, no rows)" \
        $west_name $east_name [microns $x0] $width $inside $minimum $maximum]
      set faults {}
      if {$width < $minimum - 1e-6} {
        lappend faults "narrower than $minimum um"
      }
      if {$width > $maximum + 1e-6} {
        lappend faults "wider than $maximum um"
      }
      if {$inside} {
        lappend faults "holds rows"
      }
      if {[llength $faults]} {
        fail "$figures: [join $faults {, }]"
      } else {
        pass $figures
      }
    }
  }
}

# Cell area as the placement report counts it: spares, taps and buffers included, fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}

# Utilization: cells and macros over the core, or at the top cells over the strips' rows
check utilization {
  if {![llength $rows]} {
    error "no rows"
  }
  if {[dict exists $target utilization_pct]} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set limit [dict get $target utilization_pct]
    set figures [format "utilization %.2f%% (at most the specification's %s%%): %.1f um2 of cells, %.1f um2 of macros" \
      $utilization $limit $cell_area $macro_area]
    append figures [format ", %.1f um2 of core" $core_area]
    if {$utilization > $limit} {
      fail $figures
    } else {
      pass $figures
    }
  } else {
    set row_area 0.0
    foreach row $rows {
      set box [$row getBBox]
      set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    }
    set utilization [expr {100.0 * $cell_area / $row_area}]
    puts [format "NOTE utilization of the strips %.2f%%: %.1f um2 of cells, %.1f um2 of rows" \
      $utilization $cell_area $row_area]
    puts "NOTE utilization is not judged at the top, since its rows lie only in the strips"
  }
}

# Spares
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  }
}

# Spare share of the level's cell area
check "spare share" {
  if {$cell_area <= 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * $spare_area / $cell_area}]
  set figures [format "spare share %.2f%%: %d spare cells, %.1f of %.1f um2 of cells (%.0f to %.0f%%)" \
    $share [llength $spares] $spare_area $cell_area $spare_pct_low $spare_pct_high]
  if {$share < $spare_pct_low || $share > $spare_pct_high} {
    fail $figures
  } else {
    pass $figures
  }
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB|INV|ICG)} [[$driver getMaster] getName]]} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Scan chains of the level, each flop with its chain's clock
set chain_clock [dict create]
check "scan chains" {
  set ::scan_outputs {}
  foreach chain $::env(STITCH_CHAINS) {
    lappend ::scan_outputs [lindex $chain 2]
  }
  foreach chain $::env(STITCH_CHAINS) {
    lassign $chain clock input output
    if {[catch {trace_scan_chain $input} traced]} {
      fail "scan chain $input: $traced"
      continue
    }
    lassign $traced flops inversions end
    if {$end ne $output} {
      fail "scan chain $input ends at $end, not $output"
      continue
    }
    foreach flop $flops {
      dict set chain_clock $flop $clock
    }
    pass "scan chain $input -> $output: [llength $flops] flops on $clock"
  }
}

# Spare flops: clocked from their chain's clock port and on a chain
set flop_faults [dict create]
set spare_flops 0
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr spare_flops
  set name [$inst getName]
  if {![dict exists $chain_clock $name]} {
    set si [[$inst findITerm SI] getNet]
    dict set flop_faults $name "not on a scan chain (SI on [expr {$si eq "NULL" ? {no net} : [$si getName]}])"
    continue
  }
  set clock [dict get $chain_clock $name]
  set port [clock_port [$inst findITerm CLK]]
  if {$port ne $clock} {
    set net [[$inst findITerm CLK] getNet]
    dict set flop_faults $name [format "clock pin on %s, not clocked from %s" \
      [expr {$net eq "NULL" ? {no net} : "net [$net getName]"}] $clock]
  }
}
set shown 0
dict for {name fault} $flop_faults {
  if {[incr shown] <= 10} {
    fail "spare flop $name: $fault"
  }
}
if {$shown > 10} {
  fail "[expr {$shown - 10}] more spare flops not clocked or not on a chain"
}
if {!$spare_flops} {
  fail "no spare flops"
} elseif {!$shown} {
  pass "spare flops: all $spare_flops clocked from their chain's clock and on a chain"
}

# Spare squares as the spare placement counts them: a grid from each region's south-west corner, keeping the
# squares whose free rows could hold two sets
check "spare squares" {
  set square [expr {round($::env(SPARE_SQUARE) * $dbu)}]
  set set_area [area_of [[ord::get_db] findMaster $::env(SPARE_TIE)]]
  foreach name $::env(SPARE_SQUARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name"
    }
    set set_area [expr {$set_area + [area_of $master]}]
  }
  set min_free [expr {2 * $set_area * $dbu * $dbu}]
  set macros {}
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Free row area of each square
  set squares [dict create]
  dict for {region box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    set columns [expr {int(ceil(($rx1 - $rx0) / double($square)))}]
    set lines [expr {int(ceil(($ry1 - $ry0) / double($square)))}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $lines} {incr j} {
        dict set squares [list $region $i $j] free 0.0
      }
    }
  }
  foreach row $rows {
    set region core
    regexp {^ROW_([a-z]+)_\d+$} [$row getName] -> region
    lassign [dict get $regions $region] rx0 ry0 rx1 ry1
    set box [$row getBBox]
    set j [expr {([$box yMin] - $ry0) / $square}]
    if {[$box yMax] > min($ry0 + ($j + 1) * $square, $ry1)} {
      continue
    }
    for {set i [expr {([$box xMin] - $rx0) / $square}]} {$rx0 + $i * $square < [$box xMax]} {incr i} {
      set start [expr {max($rx0 + $i * $square, [$box xMin])}]
      set end [expr {min($rx0 + ($i + 1) * $square, $rx1, [$box xMax])}]
      set length [expr {$end - $start}]

      # Take out what macros cover of the span
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$my1 > [$box yMin] && $my0 < [$box yMax]} {
          set length [expr {$length - max(0, min($end, $mx1) - max($start, $mx0))}]
        }
      }
      set key [list $region $i $j]
      dict set squares $key free [expr {[dict get $squares $key free] + $length * double([$box dy])}]
    }
  }

  # Count spare gates and good spare flops by the square that holds each cell's centre
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key {}
    dict for {region region_box} $regions {
      lassign $region_box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        set key [list $region [expr {($x - $rx0) / $square}] [expr {($y - $ry0) / $square}]]
      }
    }
    if {$key eq {}} {
      continue
    }
    if {![string match SDFH* $master]} {
      dict set squares $key gates [expr {[count_of [dict get $squares $key] gates] + 1}]
    } elseif {![dict exists $flop_faults [$inst getName]]} {
      dict set squares $key flops [expr {[count_of [dict get $squares $key] flops] + 1}]
    } else {
      dict set squares $key bad [expr {[count_of [dict get $squares $key] bad] + 1}]
    }
  }

  set counted 0
  set met 0
  set fewest {}
  dict for {key entry} $squares {
    if {[dict get $entry free] < $min_free} {
      continue
    }
    incr counted
    lassign $key region i j
    set gates [count_of $entry gates]
    set flops [count_of $entry flops]
    set fewest [expr {$fewest eq {} ? $gates : min($fewest, $gates)}]
    if {$gates >= $spare_gates && $flops >= 1} {
      incr met
      continue
    }
    lassign [dict get $regions $region] rx0 ry0
    set place [format "%s %d,%d at (%.1f, %.1f) um" $region $i $j [microns [expr {$rx0 + $i * $square}]] \
      [microns [expr {$ry0 + $j * $square}]]]
    fail [format "spare square %s: %d gates, %d flops clocked and on a chain, %d not (at least %d and 1)" \
      $place $gates $flops [count_of $entry bad] $spare_gates]
  }
  if {!$counted} {
    error "no square holds rows"
  }
  set figures [format "spare squares: %d of %d squares with rows hold %d gates and a flop, fewest gates %d" \
    $met $counted $spare_gates $fewest]
  if {$met < $counted} {
    fail $figures
  } else {
    pass $figures
  }
}

finish
