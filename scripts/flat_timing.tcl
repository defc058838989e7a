# Flat timing of one corner

set check $::env(CHECK)
set delay [dict get {setup max hold min} $check]
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_geometry}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc picoseconds {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# Name the level that holds a pin
proc level_of {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first in $::partitions && [string first / $name] > 0} {
    return $first
  }
  return top
}

puts "flat_timing: $check at $::env(CORNER)"

# Read the corner's cells and macros, and the levels' netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design opu_top
puts "flat_timing: linked opu_top with [llength [get_cells -hierarchical *]] instances"
puts "flat_timing: the SRAM views are typical only, so paths through the macros are estimates"

# Read each level's wires, a partition's once for each of its instances
foreach {instance spef} $::env(SPEFS) {
  puts "flat_timing: reading $spef for $instance"
  if {$instance eq "opu_top"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Constrain the top in the given mode; the derates are the SDC's
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(SDC)

# Find loaded nets without parasitics
# Unused macro outputs, spare cells and unstitched scan ports drive no load, so a missing parasitic there is
# harmless and only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "flat_timing: [llength $missing] loaded nets without parasitics, $unloaded unannotated drivers without a load"
if {[llength $missing]} {
  foreach name [lrange $missing 0 19] {
    puts "  no parasitics: $name"
  }
  fail "[llength $missing] loaded nets have no parasitics although every level claims them"
}

# Report the worst and total slack
set worst [sta::worst_slack_cmd $delay]
puts "flat_timing: $check WNS [picoseconds $worst] ps"
puts "flat_timing: $check TNS [picoseconds [sta::total_negative_slack_cmd $delay]] ps"
if {$worst < 0} {
  fail "$check slack is negative, [picoseconds $worst] ps"
}
foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
  puts [format "  worst path %8.1f ps  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  break
}
report_checks -path_delay $delay -sort_by_slack -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $::env(PATHS)
puts "flat_timing: worst paths in $::env(PATHS)"

# Report the worst paths into and out of each partition
puts "flat_timing: worst $check paths across partition boundaries"
foreach partition $partitions {
  foreach direction {input output} {
    set boundary [get_pins -quiet $partition/* -filter "direction == $direction"]
    if {![llength $boundary]} {
      fail "$partition has no $direction pins to trace through"
      continue
    }
    set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1]
    foreach end $ends {
      set from [get_property $end startpoint]
      set to [get_property $end endpoint]
      puts [format "  %-10s %-6s %8.1f ps  %s (%s) -> %s (%s)" $partition $direction \
        [get_property $end slack] [get_full_name $from] [level_of $from] \
        [get_full_name $to] [level_of $to]]
    }
  }
}

# Report the clock latency at the registers of each level
puts "flat_timing: clock latency at registers"
set propagated [expr {[llength [get_clocks -quiet clk]] && [get_property [get_clocks clk] is_propagated]}]
if {!$propagated} {
  puts "  ideal clocks: no clock tree at every level yet, so the latency is not measured"
} else {
  set latencies [::clock_arrival::latencies]
  foreach clock [dict keys $latencies] {
    set groups [dict create]
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        dict lappend groups [level_of $pin] $time
      }
    }
    foreach level [concat top $partitions] {
      if {![dict exists $groups $level]} {
        continue
      }
      set times [dict get $groups $level]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "  %-8s %-10s %6d registers  min %7s  mean %7s  max %7s ps" $clock $level [llength $times] \
        [picoseconds [tcl::mathfunc::min {*}$times]] [picoseconds $mean] [picoseconds [tcl::mathfunc::max {*}$times]]]
    }
  }
}

puts "flat_timing: $check at $::env(CORNER), $failures failed"
exit [expr {$failures ? 1 : 0}]
