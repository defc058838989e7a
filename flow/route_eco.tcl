# Timing repair on the routed database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/regions.tcl
read_stage
set ::clock_tree_built 1
read_constraints func
set_layers
set_repair_cells
if {[info exists ::env(ROUTING_CLOCK_LAYERS)]} {
  set_routing_layers -clock [join $::env(ROUTING_CLOCK_LAYERS) -]
}
set_wire_models
set block [ord::get_db_block]

source $::env(FLOW_DIR)/extract.tcl
rename_shadowed_nets $block

# Time the routed wires as extracted, at both corners. Extraction drops the wires' patches from the database
# that it reads, and detailed route over wires without their patches left over a million markers in its first
# pass, so the wires are extracted in a session of their own.
proc extract_wires {input} {
  set spef [file rootname $::env(OUTPUT)].spef
  exec env INPUT=$input EXTRACT_SPEF=$spef [info nameofexecutable] -no_init -no_splash -exit \
    -threads [ord::thread_count] $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  read_wires
}
proc read_wires {} {
  set spef [file rootname $::env(OUTPUT)].spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_wires $::env(INPUT)
set setup_margin $::env(ROUTE_ECO_SETUP_MARGIN)
set hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Routed: setup %.1f ps, hold %.1f ps, against margins of %s and %s ps" $setup $hold $setup_margin \
  $hold_margin]

# Note each net's pins and their places, to find the nets that the repair changes
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# Mend slew and capacitance, size and buffer the failing paths, and mend hold with the kit's delay cells
global_route -start_incremental

# Where the level sets ROUTE_ECO_SPLIT_FANOUT, first split the wide nets on the setup paths under
# ROUTE_ECO_SPLIT_SLACK_PS. From here the nets that change are timed on wires estimated from their placement
# and the others on their extracted wires: the repair's own estimate from the global routes stopped on a net
# to a partition's pins at the top (RSZ-0074), and with no estimate it times a new net with no wire at all.
if {[info exists ::env(ROUTE_ECO_SPLIT_FANOUT)] && $::env(ROUTE_ECO_SPLIT_FANOUT) ne ""} {
  source $::env(FLOW_DIR)/split_loads.tcl
  estimate_parasitics -placement
  read_wires
  set inserted [split_loads $::env(ROUTE_ECO_SPLIT_FANOUT) $::env(ROUTE_ECO_SPLIT_SLACK_PS) \
    $::env(ROUTE_ECO_SPLIT_BUFFER)]
  puts [format "Split: %d buffers; setup %.1f ps, hold %.1f ps" $inserted \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
}
repair_design
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -max_iterations 200 -verbose
}
# A level that routes every net again after the repair aims above its margin, by ROUTE_ECO_HOLD_TARGET, since
# that route moves the repaired paths' delays: at the top, a path repaired to +5 ps came back at -8.5 ps at FF
# (run R37)
set hold_target [expr {[info exists ::env(ROUTE_ECO_HOLD_TARGET)] && $::env(ROUTE_ECO_HOLD_TARGET) ne "" ?
  $::env(ROUTE_ECO_HOLD_TARGET) : $hold_margin}]
if {$hold < $hold_margin} {
  set hold_cells [get_lib_cells [lmap name $::env(CTS_HOLD_CELLS) {string cat */ $name}]]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_target -max_iterations 200 -verbose
  set_dont_use $hold_cells
}

# The repair puts its delay cells at a net's driver and takes them back where the driver's load then breaks a
# limit, so an endpoint at the far end of a long net can stay under the target: on the top's ready input,
# lane 3's registered ready stood at -8.3 ps with 227 ps of setup slack, at 132 ps of slew behind a 40 ps
# wire, through 800 iterations (RSZ-0064, run R43), while every other endpoint came within 1 ps of the target
# (none between -8.3 and +14.1 ps). Where the level sets ROUTE_ECO_MEND_TARGET, each endpoint left under
# ROUTE_ECO_MEND_BELOW whose setup slack exceeds ROUTE_ECO_MEND_SETUP_PS gets delay cells of its own, one a
# round, each at the endpoint's pin, until it reaches ROUTE_ECO_MEND_TARGET. The cell is the level's
# ROUTE_ECO_MEND_CELL. After a delay cell goes in, the net that it joins is timed on its placement estimate,
# which reads slower than its extracted wires, so the rounds after the first count cells from that estimate;
# the full route and its extraction give the endpoint's figure.
proc mend_endpoints {below_ps target_ps setup_ps cell rounds} {
  set dbu [$::block getDbUnitsPerMicron]
  set mended 0
  set skipped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set limit [expr {$round == 1 ? $below_ps : $target_ps}]
    # The pins first, since a setup query drops the hold search's path ends
    set ends [lmap path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 5000 \
      -endpoint_path_count 1 -sort_by_slack] {$path_end pin}]
    set pins {}
    foreach pin $ends {
      set name [get_full_name $pin]
      # Ports and endpoints whose setup cannot take a delay cell keep their repair
      if {[string first / $name] < 0 || $name in $skipped} {
        continue
      }
      if {$round > 1 && $name ni [dict keys $::mended_pins]} {
        continue
      }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_ps} {
        puts [format "Mend: %s left at hold %.1f ps, setup %.1f ps under %s" $name $hold $setup $setup_ps]
        lappend skipped $name
        continue
      }
      lappend pins [list $pin $name $hold $setup]
    }
    if {![llength $pins]} {
      break
    }
    foreach entry $pins {
      lassign $entry pin name hold setup
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      # Net and cell take names of their own: extraction renames a net that shares a cell's name, and its
      # wires then match no net of this session
      set buffer mend_end_${mended}_
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name $buffer \
        -net_name mend_net_${mended}_
      dict set ::mended_pins $name $pin
      puts [format "Mend round %d: %s at hold %.1f ps, setup %.1f ps: %s" $round $name $hold $setup $buffer]
      incr mended
    }
  }
  dict for {name pin} $::mended_pins {
    puts [format "Mended: %s at hold %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] \
      [get_property $pin slack_max]]
  }
  puts "Mend: $mended delay cells on [dict size $::mended_pins] endpoints"
}
set mended_pins {}
if {[info exists ::env(ROUTE_ECO_MEND_TARGET)] && $::env(ROUTE_ECO_MEND_TARGET) ne ""} {
  set hold_cells [get_lib_cells */$::env(ROUTE_ECO_MEND_CELL)]
  unset_dont_use $hold_cells
  mend_endpoints $::env(ROUTE_ECO_MEND_BELOW) $::env(ROUTE_ECO_MEND_TARGET) $::env(ROUTE_ECO_MEND_SETUP_PS) \
    $::env(ROUTE_ECO_MEND_CELL) 4
  set_dont_use $hold_cells
  # The net that a delay cell joins is timed on its placement estimate from here, and on run R43's top that
  # read lane 3's output data registers 40 ps short of setup through the ready net that the cell joined; the
  # full route after the first try of these cells left them 16.5 ps short on the extracted wires. Setup is
  # repaired again where it reads under the margin, keeping every buffer, so that the delay cells stay.
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "After the delay cells: setup %.1f ps, hold %.1f ps" $setup \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
      -max_iterations 200 -verbose
    puts [format "Setup repaired again: setup %.1f ps, hold %.1f ps" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
}

# Legalize the changed cells, and count the nets whose pins changed or moved
join_fences
detailed_placement
check_placement -verbose
set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "Nets changed by the repair: $changed"

# Keep the routed database as it came when nothing changed
if {!$changed} {
  file copy -force $::env(INPUT) $::env(OUTPUT)
  # A copy keeps its source's date, which would leave it older than the stage's stamp
  file mtime $::env(OUTPUT) [clock seconds]
  puts "Wrote $::env(OUTPUT), unchanged"
  exit
}

# Route the changed nets on the updated guides, among the unchanged nets' wires as A0 routed them, or, where
# the level routes again in full (ROUTE_ECO_REROUTE = all), with every signal wire taken off. Among its own
# wires the top's route left 306 markers after two passes and 50 minutes, and then stopped on a pin without
# access (DRT-1231); from scratch it routes clean in about an hour. The clock nets, which the repair does not
# change, keep their wires, so that the clock's latencies stay as the repair timed them.
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_2_eco.congestion.rpt
set rerouted 0
if {$::env(ROUTE_ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "Wires taken off all $rerouted routed signal nets"
} elseif {$::env(ROUTE_ECO_REROUTE) eq "changed"} {
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "Wires taken off $rerouted changed nets"
} else {
  error "ROUTE_ECO_REROUTE is '$::env(ROUTE_ECO_REROUTE)', neither changed nor all"
}
set drc_report $::env(REPORT_DIR)/5_2_eco.drc.rpt
detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $drc_report -verbose 1

# While markers are left, take the wires off the nets that they name and route those nets again; routing
# again over the same wires left geometry's two markers at a memory pin in place
proc marker_nets {path} {
  set channel [open $path]
  set names [lsort -unique [regexp -all -inline -line {net:\S+} [read $channel]]]
  close $channel
  return [lmap name $names {string range $name 4 end}]
}
for {set round 1} {$round <= 3 && [llength [set names [marker_nets $drc_report]]]} {incr round} {
  puts "Round $round: markers on [join $names {, }]"
  foreach name $names {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $drc_report -verbose 1
}
if {[llength [marker_nets $drc_report]]} {
  puts "Markers left after the rounds: [join [marker_nets $drc_report] {, }]"
}
check_antennas -report_file $::env(REPORT_DIR)/5_2_eco.antennas.rpt
global_connect

# Save the routes, then report timing on them as extracted in a session of their own
write_stage
extract_wires $::env(OUTPUT)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
