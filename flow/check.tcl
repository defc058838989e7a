# Flow checks

source $::env(FLOW_DIR)/common.tcl
read_stage
read_constraints func
set_wire_models

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Every endpoint constrained; scan pins and ports wait for the chains to be stitched, and the asynchronous
# inputs are bounded by set_max_delay instead of an input delay
puts "Checking constraints"
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  if {[string match "*unconstrained endpoints*" $message]} {
    set unstitched [lsearch -all -inline -regexp $objects {/SI$|^scan_out}]
    set objects [lsearch -all -inline -not -regexp $objects {/SI$|^scan_out}]
    foreach pin [lsearch -all -inline -regexp $unstitched {/SI$}] {
      if {[[sta::sta_to_db_pin [get_pins $pin]] getNet] ne "NULL"} {
        lappend objects $pin
      }
    }
    puts "  [llength $unstitched] scan pins and ports wait for stitching"
  }
  if {[string match "*missing set_input_delay*" $message]} {
    set objects [lsearch -all -inline -not -regexp $objects "^([join $::env(CHECK_ASYNC_INPUTS) |])\$"]
  }
  if {[llength $objects]} {
    fail "$message [lrange $objects 0 9]"
  }
}

# Macros inside the die, on the manufacturing grid, apart
puts "Checking macros"
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "  [llength $macros] macros"

# Supply pins on their nets, and the grid in one piece
puts "Checking supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# Cells leave global placement off their rows, so there the grid alone is checked
set grid_only [expr {$::env(CHECK_STAGE) eq "3_1_global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
    fail "$net: $message"
  }
}

if {$failures} {
  puts "Flow checks: $failures failed"
  exit 1
}
puts "Flow checks: all passed"
