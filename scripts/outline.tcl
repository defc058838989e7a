# Partition outline from synthesis

# Sizes the core from the synthesized netlist at the level's utilization, counting what placement will hold:
# the cells with their flops as scan flops, spares, the expected hold and repair buffers, taps and macros.
source $::env(FLOW_DIR)/common.tcl
read_views
read_verilog $::env(INPUT)
link_design $::env(LEVEL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# Cells and macros, each flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x\d+)(_.*)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  incr cells
}

# Spares and buffers
set spare_area [expr {$cell_area * $::env(FLOORPLAN_SPARE_PCT) / 100.0}]
set buffer_area [expr {$::env(FLOORPLAN_EXPECTED_BUFFERS) * [area_of [$db findMaster $::env(FLOORPLAN_BUFFER_CELL)]]}]

# Taps: one every two tap distances along a row, offset in alternate rows, and one at each end
set tap_master [$db findMaster $::env(TAP_CELL)]
set row_height [expr {[$tap_master getHeight] / double($dbu)}]
lassign $::env(FLOORPLAN_DIE) width height
set rows [expr {floor(($height - 2 * $::env(FLOORPLAN_CORE_MARGIN)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION_PCT) / 100.0}]
set placed [expr {$cell_area + $spare_area + $buffer_area + $macro_area}]
set core_width [expr {$placed / $utilization / $core_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * ($core_width / (2.0 * $::env(FLOORPLAN_TAP_DISTANCE)) + 2)}]
  set tap_area [expr {$taps * [area_of $tap_master]}]
  set core_width [expr {($placed + $tap_area) / $utilization / $core_height}]
}
set die_width [expr {$core_width + 2 * $::env(FLOORPLAN_CORE_MARGIN)}]

puts [format "Outline of %s at %.0f%% utilization" $::env(LEVEL) [expr {100 * $utilization}]]
puts [format "  %-28s %10.1f um2 (%d cells)" "cells, flops as scan flops" $cell_area $cells]
puts [format "  %-28s %10.1f um2 (%s%%)" "spares" $spare_area $::env(FLOORPLAN_SPARE_PCT)]
puts [format "  %-28s %10.1f um2 (%d %s)" "hold and repair buffers" $buffer_area $::env(FLOORPLAN_EXPECTED_BUFFERS) $::env(FLOORPLAN_BUFFER_CELL)]
puts [format "  %-28s %10.1f um2 (%d)" "taps" $tap_area [expr {int($taps)}]]
puts [format "  %-28s %10.1f um2" "macros" $macro_area]
puts [format "  %-28s %10.1f um2" "core area needed" [expr {($placed + $tap_area) / $utilization}]]
puts [format "  core %.3f x %.3f um, die %.3f x %.3f um (FLOORPLAN_DIE is %s)" \
  $core_width $core_height $die_width $height $::env(FLOORPLAN_DIE)]
