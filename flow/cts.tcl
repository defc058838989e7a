# Clock tree

source $::env(FLOW_DIR)/common.tcl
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

# Build the trees; at the top, the partitions' insertion delay from their views is left out of the balance,
# because delay buffers matching it on the strips' registers cost three nanoseconds of latency
set insertion [expr {$::env(CTS_MACRO_INSERTION) ? "" : "-no_insertion_delay"}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$insertion \
  -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end]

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

# Hang each memory clock pin on the leaf net of the nearest register of its own tree
set trees [dict create]
foreach memory $memories {
  lassign $memory iterm root
  set root_name [$root getName]
  if {![dict exists $trees $root_name]} {
    set sinks {}
    foreach net [tree_nets $root] {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK" && ![[[$load getInst] getMaster] isBlock]} {
          lappend sinks $load
        }
      }
    }
    dict set trees $root_name $sinks
  }
  lassign [[$iterm getInst] getLocation] mx my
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
  $iterm connect [$best getNet]
  puts [format "  %s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$best getNet] getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [[$best getInst] getName]]
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
free_scan_controls
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
puts "Mean clock arrival at the registers: [format %.1f [mean_clock_arrival clk slow]] ps at the slow corner"

# Repair setup and hold, hold with a small margin
repair_timing -setup -hold -hold_margin $::env(CTS_HOLD_MARGIN) -skip_vt_swap -verbose

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage
