# Placement report

source $::env(FLOW_DIR)/common.tcl
read_stage
set stage [file rootname [file tail $::env(INPUT)]]
set spef [file rootname $::env(INPUT)].spef
set ::clock_tree_built [string match {[4-6]_*} $stage]
read_constraints func
set_wire_models
set_layers

# Extracted wires where the stage was routed, estimates before
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# Slack: setup at the slow corner, hold at the fast one
set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]
set hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]

# Area as the sign-off placement check counts it: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Spares: share of the cell area, and squares with six gates and a flop on a chain
set spare_area 0.0
set square [expr {round($::env(SPARE_SQUARE) * $dbu)}]
set squares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TIE* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $square}] [expr {$y / $square}]]
  if {[string match SDF* [$master getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      dict incr squares [concat $key flop]
    }
  } else {
    dict incr squares [concat $key gate]
  }
}
set needed 0
set met 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+)_(\d+)_(\d+)_tie$} [$inst getName] -> region i j] && $region ne "cluster"} {
    incr needed
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]]
    set gates [expr {[dict exists $squares [concat $key gate]] ? [dict get $squares [concat $key gate]] : 0}]
    set flops [expr {[dict exists $squares [concat $key flop]] ? [dict get $squares [concat $key flop]] : 0}]
    if {$gates >= 6 && $flops >= 1} {
      incr met
    } else {
      puts "  spare square at tie [$inst getName]: $gates gates, $flops chained flops"
    }
  }
}

# Clock latency and skew at the registers, where the tree is built
set latency_ps {}
set skew_ps {}
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if {![dict size $pins]} {
      continue
    }
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [dict get $corners slow]
    }
    lappend latency_ps $name [format %.1f [expr {1e12 * [dict get $means slow]}]]
    lappend skew_ps $name [format %.1f [expr {1e12 * ([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]]
  }
}

# Router markers and global-route overflow, from the stages' reports and logs
set drc {}
if {[file exists $reports/5_2_route.drc.rpt] && [string match {[56]_*} $stage]} {
  set channel [open $reports/5_2_route.drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set overflow {}
set grt_log $::env(BUILD_DIR)/logs/global_route.log
if {[file exists $grt_log] && [string match {[56]_*} $stage]} {
  set channel [open $grt_log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  close $channel
}

set metrics [dict create \
  stage $stage \
  setup_wns_ps [format %.1f [expr {1e12 * $setup_wns}]] \
  setup_tns_ps [format %.1f [expr {1e12 * $setup_tns}]] \
  hold_wns_ps [format %.1f [expr {1e12 * $hold_wns}]] \
  hold_tns_ps [format %.1f [expr {1e12 * $hold_tns}]] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.2f $utilization] \
  spare_area_um2 [format %.1f $spare_area] \
  spare_pct [format %.2f [expr {100.0 * $spare_area / $cell_area}]] \
  spare_squares "$met of $needed" \
  clock_latency_ps $latency_ps \
  clock_skew_ps $skew_ps \
  overflow $overflow \
  drc_markers $drc]
set channel [open $reports/$stage.metrics w]
dict for {key value} $metrics {
  puts $channel "$key $value"
  puts [format "%-16s %s" $key $value]
}
close $channel

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $reports/$stage.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
report_cell_usage -file $reports/$stage.cells.rpt

# Picture of the placement, drawn from the boxes of the die, macros, cells and pins
proc microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}
set channel [open $reports/$stage.boxes w]
puts $channel "D [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "M [microns [$inst getBBox]] [$inst getName]"
  } elseif {[$inst isPlaced] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $channel "C [microns [$inst getBBox]]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $channel "P [microns [$bpin getBBox]]"
  }
}
close $channel
exec $::env(PYTHON) scripts/layout_png.py $reports/$stage.boxes $reports/$stage.png $::env(REPORT_IMAGE_WIDTH) >@ stdout
