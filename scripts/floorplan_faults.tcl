# Floorplan check faults

# Writes a copy of a placed database with one fault of each kind that the floorplan check must find.
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Turn the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set turned $inst
    break
  }
}
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]
$turned setLocation {*}$location
puts "FAULT macro [$turned getName] turned to [$turned getOrient]"

# Lift another macro 1 um off the core edge that it stands at
set core [$block getCoreArea]
set lifted {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $turned} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  if {$lifted eq {} || $gap < $lifted_gap} {
    set lifted $inst
    set lifted_gap $gap
  }
}
if {$lifted ne {}} {
  set box [$lifted getBBox]
  set step [expr {[$box yMin] - [$core yMin] <= [$core yMax] - [$box yMax] ? $dbu : -$dbu}]
  $lifted setPlacementStatus PLACED
  $lifted setLocation [lindex [$lifted getLocation] 0] [expr {[lindex [$lifted getLocation] 1] + $step}]
  puts "FAULT macro [$lifted getName] lifted 1 um off its edge"
}

# Move the first signal pin to the opposite edge
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni {clk}} {
    set moved $bterm
    break
  }
}
set bpin [lindex [$moved getBPins] 0]
set box [$bpin getBBox]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
foreach pin_box [$bpin getBoxes] {
  odb::dbBox_destroy $pin_box
}
if {[$box yMin] == [$die yMin]} {
  odb::dbBox_create $bpin $layer [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]
} else {
  odb::dbBox_create $bpin $layer [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]
}
puts "FAULT pin [$moved getName] moved to the opposite edge"

# Put a cell against a macro, inside its keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set intruder $inst
    break
  }
}
set macro_box [$turned getBBox]
$intruder setLocation [$macro_box xMax] [$macro_box yMin]
puts "FAULT cell [$intruder getName] placed against [$turned getName]"

# Turn the first scan flop of the logic back into a plain flop
# Spare flops are passed over, because their tied inputs sit on nets that may not be touched.
foreach inst [$block getInsts] {
  if {[regexp {^SDFH(x\d+)(_.*)$} [[$inst getMaster] getName] -> drive suffix]} {
    set held 0
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        set held 1
      }
    }
    if {$held} {
      continue
    }
    set name [$inst getName]
    set plain [odb::dbInst_create $block [$db findMaster DFFHQN$drive$suffix] ${name}__plain]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
      }
    }
    $plain setLocation {*}[$inst getLocation]
    $plain setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    $plain rename $name
    puts "FAULT flop $name made plain"
    break
  }
}

write_db $::env(OUTPUT)
