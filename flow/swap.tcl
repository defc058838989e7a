# Threshold-voltage swaps on the routed and filled database

# FINAL_VT_SWAPS names a file with one swap a line, {instance master}, and # before a comment, which
# flow/vt_swap_list.tcl writes in the same stage. The new master must be a flavour of the present one with
# the same size and pins, so that no wire, via or neighbour moves and only the cell's implant layers change.
# An instance that has the master already is left as it is, as in B1, whose change starts from A0's final
# database. The filler placer gives each fill cell the flavour of its neighbours, so after a swap the fill
# cells are placed again, in the same places: B1's route stage places them again after its route and
# requires A0's, flavours included (1,157 of the top's differed with the fill from before the swaps).

source $::env(FLOW_DIR)/common.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set channel [open $::env(FINAL_VT_SWAPS)]
set swaps {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    if {[llength $line] != 2} {
      error "$::env(FINAL_VT_SWAPS): not {instance master}: $line"
    }
    lappend swaps $line
  }
}
close $channel
if {![llength $swaps]} {
  error "$::env(FINAL_VT_SWAPS) lists no swap"
}
set swapped 0
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$::env(FINAL_VT_SWAPS): no instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::env(FINAL_VT_SWAPS): no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getName] eq $master_name} {
    puts "$name is $master_name already"
    continue
  }
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
      [pin_shapes $old] ne [pin_shapes $master]} {
    error "$::env(FINAL_VT_SWAPS): $master_name differs from [$old getName] in size or pins, so $name would need new wires"
  }
  $inst swapMaster $master
  puts "$name: [$old getName] to $master_name"
  incr swapped
}
puts "Cells swapped: $swapped"
if {$swapped} {
  set fill [llength [[ord::get_db_block] getInsts]]
  remove_fillers
  filler_placement $::env(FINAL_FILL_CELLS)
  if {[llength [[ord::get_db_block] getInsts]] != $fill} {
    error "the fill cells placed again after the swaps changed the cell count from $fill to [llength [$block getInsts]]"
  }
  check_placement -verbose
  global_connect
}
write_stage
