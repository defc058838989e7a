# Partition views

source $::env(FLOW_DIR)/common.tcl

set level $::env(LEVEL)
set views $::env(BUILD_DIR)/views
set corner $::env(VIEW_CORNER)

# Abstract for the top's placement and routing
if {$corner eq "lef"} {
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Wrote $views/$level.lef"
  exit
}

# Liberty of one corner, in a session with that corner alone so that no arc takes another corner's delay
set libraries [dict create SS LIB_SLOW TT LIB_TYPICAL FF LIB_FAST]
foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# Constraints without port drivers, whose delay write_timing_model would add to every arc; a routed source
# brings its extracted wires and its clock tree
set ::timing_view 1
set spef [file rootname $::env(INPUT)].spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints func
  # Read the wires again, since the constraints' loads came after them
  read_spef $spef
} else {
  read_constraints func
  set_wire_models
  set_layers
  estimate_parasitics -placement
}
# Mean register latency at the slow corner, which the top's clock trunk adds to the pin's arrival
if {$corner eq "SS"} {
  set channel [open $views/$level.insertion w]
  puts $channel [format %.1f [mean_clock_arrival clk]]
  close $channel
  puts "Wrote $views/$level.insertion"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "Wrote $views/${level}_$corner.lib"
