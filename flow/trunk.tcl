# Clock trunk of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set repeat [expr {round($::env(CTS_TRUNK_REPEAT) * $dbu)}]
set trunk_y [expr {[$core yMin] + round($::env(CTS_TRUNK_Y) * $dbu)}]

# Repeaters from one point to another along the trunk's height; returns the last output net
proc add_run {prefix from_x to_x input} {
  set net $input
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::repeat))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [add_clock_buffer ${prefix}_$step $::trunk_master $x $::trunk_y $net]
  }
  return $net
}

# Take every sink off the port's net
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
foreach iterm [concat $partition_pins $top_sinks] {
  $iterm disconnect
}
puts "Trunk: [llength $partition_pins] partition clock pins, [llength $top_sinks] top sinks"

# Find the split below the centre of the partition row
set row_west {}
set row_east {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  set row_west [expr {$row_west eq {} ? [$box xMin] : min($row_west, [$box xMin])}]
  set row_east [expr {$row_east eq {} ? [$box xMax] : max($row_east, [$box xMax])}]
}
set split_x [expr {($row_west + $row_east) / 2}]

# Run the spine from the port along the south strip to the split
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {[$core xMin] + 2 * $dbu}]
set root [add_clock_buffer clk_trunk_root $trunk_master $root_x [$port_box yMin] $clock_net]
set split [add_run clk_trunk_spine $root_x $split_x $root]
puts [format "Trunk: split at x = %.1f um" [expr {$split_x / double($dbu)}]]

# Branch to each partition pin, with its driver at the split and a tap for the top's registers at the pin.
# Every branch is as long as the longest and has as many repeaters: a nearer pin's branch runs past it and
# turns back. Padding the near branches instead took 11 BUFx2 pads for geometry, which matched at SS but
# left its registers 110 ps ahead of slice 0's at FF.
set longest 0
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set longest [expr {max($longest, abs(([$box xMin] + [$box xMax]) / 2 - $split_x))}]
}
set steps [expr {max(1, int(ceil($longest / double($repeat))))}]
set partitions {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set direction [expr {$pin_x < $split_x ? -1 : 1}]
  set turn_x [expr {$split_x + $direction * ($longest + abs($pin_x - $split_x)) / 2}]
  set tap [add_clock_buffer clk_trunk_${name}_0 $trunk_master $split_x $trunk_y $split]
  for {set step 1} {$step <= $steps} {incr step} {
    set travel [expr {$longest * $step / double($steps)}]
    set out [expr {abs($turn_x - $split_x)}]
    set x [expr {$travel <= $out ? $split_x + $direction * $travel : $turn_x - $direction * ($travel - $out)}]
    set tap [add_clock_buffer clk_trunk_${name}_$step $trunk_master [expr {round($x)}] $trunk_y $tap]
  }
  set driver clk_trunk_${name}_0
  $iterm connect $tap
  set last [[$tap getFirstOutput] getInst]
  set partition_box [[$iterm getInst] getBBox]
  dict set partitions $name [dict create driver $driver last [$last getName] feed [[$last findITerm A] getNet] \
    pin_x $pin_x west [$partition_box xMin] east [$partition_box xMax] south [$partition_box yMin] \
    north [$partition_box yMax] groups {}]
  puts [format "  %s: pin at x = %.1f um, %.1f um from the split, branch of %d repeaters turning at x = %.1f um" \
    $name [expr {$pin_x / double($dbu)}] [expr {abs($pin_x - $split_x) / double($dbu)}] $steps \
    [expr {$turn_x / double($dbu)}]]
}

# Partition whose column lies nearest a point
proc nearest_partition {x} {
  set best {}
  dict for {name partition} $::partitions {
    set distance [expr {max(0, [dict get $partition west] - $x, $x - [dict get $partition east])}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Group of a point: the partition whose column it lies in or nearest, and the strip, south, north or west
proc group_of {x y} {
  set name [nearest_partition $x]
  set partition [dict get $::partitions $name]
  if {$y < [dict get $partition south]} {
    return [list $name south]
  } elseif {$y >= [dict get $partition north]} {
    return [list $name north]
  }
  return [list $name west]
}

# Hang each of the top's sinks on a tap for its group, fed like the partition's last repeater. A tap of the
# north strip stands above the pin and its wire crosses the partition; one tree for a partition's south and
# north strips together spanned 110 um and left some registers 100 ps late at FF. Clock gates hang on taps of
# their own, since their registers lie a gate and a tree deeper: on one tap, the gated registers of a lane
# came 170 ps after the plain ones, and the port registers 170 ps ahead of the mean that port budgets count
# from.
foreach iterm $top_sinks {
  lassign [[$iterm getInst] getLocation] x y
  lassign [group_of $x $y] name strip
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  set key ${strip}_$kind
  set partition [dict get $partitions $name]
  if {![dict exists $partition groups $key]} {
    switch $strip {
      south { set tap_x [dict get $partition pin_x]; set tap_y $trunk_y }
      north { set tap_x [dict get $partition pin_x]; set tap_y [expr {([dict get $partition north] + [$core yMax]) / 2}] }
      west { set tap_x [expr {([$core xMin] + [dict get $partition west]) / 2}]; set tap_y [expr {([$core yMin] + [$core yMax]) / 2}] }
    }
    set tap_name clk_trunk_top_${name}_$key
    set net [add_clock_buffer $tap_name $trunk_master $tap_x [expr {round($tap_y)}] [dict get $partition feed]]
    dict set partitions $name groups $key [dict create tap $tap_name net $net]
    set partition [dict get $partitions $name]
  }
  $iterm connect [dict get $partition groups $key net]
}
global_connect

# Build trees below the top taps, every clock gate and the register port clock
set tree_nets [list [[[$block findBTerm csr_clk] getNet] getName]]
dict for {name partition} $partitions {
  dict for {strip group} [dict get $partition groups] {
    lappend tree_nets [[dict get $group net] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
# Leaf clusters are bounded in width: one under a tap at the west end of a strip took in a register 105 um
# east of the rest, and its clock pin saw 76 ps of slew at TT against 60
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end]

# Each spare flop onto the nearest leaf buffer of its clock, where its own leaf buffer stands further away
# than that. The spares stand one to a square along the strips, so a leaf cluster that takes in a few of them
# stretches its net along the strip: one such net ran 81 um, and its last spare's clock pin saw 67.6 ps of
# slew at TT against 60 (run R37). Leaves below a clock gate are passed over, since a spare there would stop
# with its gate.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : {}}]
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
proc spare_flop {inst} {
  return [expr {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![spare_flop $inst]} {
      incr registers
    }
  }
  if {$registers && [clock_root $net] eq $::env(SPARE_CLOCK)} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}

# The same for any other register of that clock whose leaf buffer stands more than CTS_SINK_REACH um away:
# the tree builder hung u_credit_return.done_stage1[3]_reg on a leaf buffer 95 um west of it, whose clock
# pin saw 58.0 ps of slew at TT in A0 and 65.3 ps in B1, after B1's route put new wires beside the leaf
# (run R41)
set reach [expr {round($::env(CTS_SINK_REACH) * [$block getDbUnitsPerMicron])}]
set moved 0
set far 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  set distance [expr {abs($x - $dx) + abs($y - $dy)}]
  if {![spare_flop $inst]} {
    if {$distance <= $reach || [clock_root $net] ne $::env(SPARE_CLOCK)} {
      continue
    }
  }
  set own $distance
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_net lx ly
    set gap [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$gap < $distance} {
      set best $leaf_net
      set distance $gap
    }
  }
  if {$best ne {}} {
    if {![spare_flop $inst]} {
      set dbu [$block getDbUnitsPerMicron]
      puts [format "Register %s moved from %s (%.1f um away) to %s (%.1f um)" [$inst getName] [$net getName] \
        [expr {double($own) / $dbu}] [$best getName] [expr {double($distance) / $dbu}]]
      incr far
    }
    $clock disconnect
    $clock connect $best
    incr moved
  }
}
puts "Registers moved to a nearer leaf buffer: $moved, of which $far beyond $::env(CTS_SINK_REACH) um from their own"

# Arrivals at the slow corner, in ps, after the tree
set ::clock_tree_built 1
read_constraints func
free_scan_controls
set_propagated_clock [all_clocks]

# Group of the tap above a clock net, through buffers, inverters and clock gates
proc tap_of {net taps} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $taps [$net getName]]} {
      return [dict get $taps [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Registers on the paths of the top's ports, which sign-off holds within its port skew window at every corner
proc port_registers {} {
  set skipped $::env(SCAN_CONTROL_PORTS)
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skipped [get_full_name $source]
    }
  }
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_* $name]} {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  set registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [[$path_end pin] instance]] 1
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [lindex [[$path_end path] pins] end]
    if {[$start instance] ne "NULL"} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
  return $registers
}

# Register arrival of each branch: the partition's pin plus its own insertion delay, and the mean over the
# top's registers beside it. Where a group holds port registers, its mean is theirs: the plain port flops
# sat 80 to 110 ps ahead of a group mean that the gated registers pulled late.
proc branch_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name partition} $::partitions {
    set master [[[$::block findInst $name] getMaster] getName]
    set channel [open $::env(BUILD_DIR)/../$master/views/$master.insertion]
    set insertion [string trim [read $channel]]
    close $channel
    set vertex [lindex [[get_pins $name/clk] vertices] 0]
    set pin [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    dict set arrivals $name [expr {1e12 * $pin + $insertion}]
  }
  set taps [dict create]
  dict for {name partition} $::partitions {
    dict for {key group} [dict get $partition groups] {
      dict set taps [[dict get $group net] getName] "$name $key"
    }
  }
  set sums {}
  set port_sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [tap_of [[$inst findITerm CLK] getNet] $taps]
    if {$group eq {}} {
      continue
    }
    dict lappend sums $group [expr {1e12 * [dict get $corners slow]}]
    if {[dict exists $::port_registers [$inst getName]]} {
      dict lappend port_sums $group [expr {1e12 * [dict get $corners slow]}]
    }
  }
  dict for {key values} $port_sums {
    dict set sums $key $values
  }
  dict for {name partition} $::partitions {
    dict for {strip group} [dict get $partition groups] {
      if {[dict exists $sums "$name $strip"]} {
        set values [dict get $sums "$name $strip"]
        dict set arrivals "$name $strip" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      } else {
        dict set arrivals "$name $strip" [dict get $arrivals $name]
      }
    }
  }
  return $arrivals
}

# Pads that each branch needs: first the top's registers matched to their partition, then every branch to
# the latest, at a measured delay for each pad. A pad moves everything below it by the same delay, so the
# arrivals are taken once a round and not after every pad.
proc plan_pads {arrivals pad_delay} {
  set plan {}
  set latest {}
  dict for {name partition} $::partitions {
    set branch [dict get $arrivals $name]
    dict for {strip group} [dict get $partition groups] {
      set branch [expr {max($branch, [dict get $arrivals "$name $strip"])}]
    }
    dict set plan [dict get $partition last] [expr {int(round(($branch - [dict get $arrivals $name]) / $pad_delay))}]
    dict for {strip group} [dict get $partition groups] {
      set offset [expr {$branch - [dict get $arrivals "$name $strip"]}]
      dict set plan [dict get $group tap] [expr {int(round($offset / $pad_delay))}]
    }
    dict set latest $name $branch
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  dict for {name partition} $::partitions {
    dict set plan [dict get $partition driver] [expr {int(round(($target - [dict get $latest $name]) / $pad_delay))}]
  }
  return $plan
}

# Measure a pad's delay on the first branch, then pad in rounds until every branch is within the tolerance
set port_registers [port_registers]
puts "Trunk: [dict size $port_registers] registers on port paths"
set tolerance $::env(CTS_PAD_TOLERANCE)
set arrivals [branch_arrivals]
dict for {name value} $arrivals {
  puts [format "  %s: registers at %.1f ps before padding" $name $value]
}
set probe [lindex [dict keys $partitions] 0]
add_pads [dict get $partitions $probe driver] 1
set probed [branch_arrivals]
set pad_delay [expr {[dict get $probed $probe] - [dict get $arrivals $probe]}]
set arrivals $probed
puts [format "Trunk: %.1f ps a pad" $pad_delay]
set pads 1
for {set round 1} {$round <= 3} {incr round} {
  set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  puts [format "Trunk: round %d, register arrivals spread over %.1f ps" $round $spread]
  if {$spread <= 2 * $tolerance} {
    break
  }
  set added 0
  dict for {inst_name count} [plan_pads $arrivals $pad_delay] {
    if {$count > 0} {
      add_pads $inst_name $count
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  incr pads $added
  set arrivals [branch_arrivals]
}
dict for {name value} $arrivals {
  puts [format "  %s: registers at %.1f ps after padding" $name $value]
}
puts "Trunk: $pads pads"
