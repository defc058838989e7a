# Placement report

source $::env(FLOW_DIR)/common.tcl
read_stage
read_constraints func
set_wire_models
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set stage [file rootname [file tail $::env(INPUT)]]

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
  utilization_pct [format %.2f $utilization]]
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
  } elseif {[$inst isPlaced]} {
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
