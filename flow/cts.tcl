# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/scan_order.tcl
read_stage
read_constraints func
free_scan_controls
set_wire_models
set_layers
set_repair_cells

set block [ord::get_db_block]

# Take the memories' clock pins off the net, so that the tree builder puts them on no tree of their own
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(LEVEL_MACROS)} {
    set iterm [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
    lappend memories [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock pins of [llength $memories] memories taken off their nets"

# Build the trees, or at the top the designed trunk and the strips' trees below it
set insertion [expr {$::env(CTS_MACRO_INSERTION) ? "" : "-no_insertion_delay"}]
if {[info exists ::env(CTS_TRUNK_BUFFER)]} {
  source $::env(FLOW_DIR)/trunk.tcl
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$insertion \
    -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end]
}

# Nets of a tree, from its root through the tree's buffers and inverters
proc tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Give each memory clock pin a buffer of its own beside the pin, fed from the net that feeds the leaf buffer
# of the nearest logic register of its tree, so that the memory sees that register's latency. Spare flops
# and clock gates are passed over: a spare's leaf net runs across a whole square, and a gate's clock input
# lies a level above the registers. Hung directly on a leaf net 25 to 36 um away, a memory was clocked up
# to 100 ps late and its inputs took thousands of hold buffers.
set trees [dict create]
set hung 0
foreach memory $memories {
  lassign $memory iterm root
  set root_name [$root getName]
  if {![dict exists $trees $root_name]} {
    set sinks {}
    foreach net [tree_nets $root] {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" &&
            [regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]] && ![string match spare_* [$load_inst getName]]} {
          lappend sinks $load
        }
      }
    }
    dict set trees $root_name $sinks
  }
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach sink [dict get $trees $root_name] {
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no register on the tree of $root_name for [[$iterm getInst] getName]"
  }
  set leaf [[[$best getNet] getFirstOutput] getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
    error "the leaf of [[$best getInst] getName] is driven by [$leaf getName], not a buffer"
  }
  set macro_box [[$iterm getInst] getBBox]
  set halo [expr {round($::env(FLOORPLAN_HALO) * [$block getDbUnitsPerMicron])}]
  set half [expr {[[$leaf getMaster] getWidth] / 2}]
  set bx [expr {2 * $px < [$macro_box xMin] + [$macro_box xMax] ? [$macro_box xMin] - $halo - $half : [$macro_box xMax] + $halo + $half}]
  set net [add_clock_buffer clk_memory_$hung [$leaf getMaster] $bx $py [[$leaf findITerm A] getNet]]
  $iterm connect $net
  puts [format "  %s on clk_memory_%d beside it, fed like %s, %.1f um away" [[$iterm getInst] getName] $hung \
    [[$best getInst] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr hung
}
global_connect

# Nets of the clock network below a net, through buffers, inverters and clock gates
proc clock_network_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# A macro that stands across both straight routes between two points, one turning at each end
proc blocking_macro {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {$xmin > min($x1, $x2) && $xmax < max($x1, $x2) && $ymin < min($y1, $y2) && $ymax > max($y1, $y2)} {
      return $box
    }
    if {$ymin > min($y1, $y2) && $ymax < max($y1, $y2) && $xmin < min($x1, $x2) && $xmax > max($x1, $x2)} {
      return $box
    }
  }
  return {}
}

# Give the sinks that a macro hides from their clock driver a buffer of their own at the macro's open edge
# next to them. The tree builder ignores macros, and in geometry it drove ten segmenter registers from a
# buffer on the far side of a level-table pair, whose route ran round the pair: 127 ps of slew at TT.
proc split_clock_detours {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(FLOORPLAN_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set split 0
  foreach net [clock_network_nets [[$block findBTerm $port] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set hidden [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set box [blocking_macro $boxes $dx $dy $sx $sy]
      if {[llength $box]} {
        dict lappend hidden $box $iterm
      }
    }
    dict for {box iterms} $hidden {
      lassign $box xmin ymin xmax ymax
      set sum 0
      set pins {}
      foreach iterm $iterms {
        incr sum [lindex [[$iterm getInst] getLocation] 0]
        lappend pins [get_pins [$iterm getName]]
      }
      # Place the buffer at the macro's edge that faces the core's middle, below the sinks
      set x [expr {$sum / [llength $iterms]}]
      set middle [expr {([$core yMin] + [$core yMax]) / 2}]
      set y [expr {$ymin > $middle ? $ymin - $dbu : $ymax + $dbu}]
      set master [[$driver getInst] getMaster]
      if {![regexp {^BUF} [$master getName]]} {
        set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
      }
      set name clk_detour_$split
      insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
      puts [format "  %s: %d sinks of %s hidden by a macro, driven from %.1f %.1f" $name [llength $iterms] \
        [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr split
    }
  }
  puts "Clock nets split round macros: $split"
}
if {$::env(CTS_DETOURS)} {
  split_clock_detours $::env(CTS_PORT)
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
free_scan_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc registers_below {net} {
  set pins {}
  foreach below [clock_network_nets $net] {
    foreach iterm [$below getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

# Mean register arrival at the slow corner below each root buffer, in ps
proc root_arrivals {roots} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach {root pins} $roots {
    set sum 0.0
    foreach pin $pins {
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set sum [expr {$sum + 1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]}]
    }
    dict set arrivals $root [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}

# Pad the early trees on the clock port to the latest one. The tree builder hangs the clock gates and the
# registers on separate trees there, and left the gated registers about 57 ps ahead of the rest, which took
# over 5,000 hold buffers in geometry. Every tree is also padded up to the level's insertion delay, the same
# in both partitions, so that the top's trunk reaches them with branches alike and no pads of its own.
if {![info exists ::env(CTS_TRUNK_BUFFER)]} {
  set roots {}
  foreach iterm [[[$block findBTerm $::env(CTS_PORT)] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set pins [registers_below [[$inst findITerm Y] getNet]]
      if {[llength $pins]} {
        lappend roots [$inst getName] $pins
      }
    }
  }
  set arrivals [root_arrivals $roots]
  dict for {root value} $arrivals {
    puts [format "  tree at %s: %d registers at %.1f ps" $root [llength [dict get $roots $root]] $value]
  }
  set pad_delay {}
  for {set round 1} {$round <= 3} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals] $::env(CTS_INSERTION_PS)]
    set added 0
    dict for {root value} $arrivals {
      set count [expr {$pad_delay eq {} ? 1 : int(round(($latest - $value) / $pad_delay))}]
      if {$latest - $value > $::env(CTS_PAD_TOLERANCE) && $count > 0} {
        add_pads $root $count
        incr added $count
      }
    }
    if {!$added} {
      break
    }
    set before $arrivals
    set arrivals [root_arrivals $roots]
    if {$pad_delay eq {}} {
      dict for {root value} $arrivals {
        if {$value - [dict get $before $root] > 1.0} {
          set pad_delay [expr {$value - [dict get $before $root]}]
          break
        }
      }
      puts [format "  %.1f ps a pad" $pad_delay]
    }
  }
  dict for {root value} $arrivals {
    puts [format "  tree at %s: registers at %.1f ps after padding" $root $value]
  }
}

# Order the chains by clock leaf, now that the leaves are known
reorder_scan_chains
global_connect
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "Mean clock arrival at the registers: [format %.1f [mean_clock_arrival clk slow]] ps at the slow corner"

# Repair setup and hold, hold with a small margin
repair_setup_and_hold placement

# Legalize
join_fences
detailed_placement
# Mirroring settles ties between equal wire lengths differently from one run to the next on one input: at
# the top, two runs at 8 threads left three spare flops of a chain in different orientations and nothing
# else (finding D16). Where CTS_MIRROR_SPARES is 0, the spare cells, whose inputs are tied, keep the
# orientation that legalisation gave them, and are held for the step as FIRM, which the step skips.
set held {}
if {!$::env(CTS_MIRROR_SPARES)} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "Spare cells held out of mirroring: [llength $held]"
}
optimize_mirroring
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage
