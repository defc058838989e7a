# Scan flop replacement

source $::env(FLOW_DIR)/common.tcl
read_stage

set db [ord::get_db]
set block [ord::get_db_block]

# Synchronizer stages stay plain flops
set channel [open $::env(PLAIN_FLOPS)]
set plain [split [string trim [read $channel]] "\n"]
close $channel
foreach name $plain {
  if {[$block findInst $name] eq "NULL"} {
    error "synchronizer flop $name is not in the netlist"
  }
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Swap each DFFHQN for the SDFH of the same drive, with SE on the scan enable and SI left for stitching
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^DFFHQN(x\d+)(_.*)$} [$master getName] -> drive suffix]} {
    continue
  }
  if {$name in $plain} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFH$drive$suffix for $name"
  }
  set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept synchronizer stages kept plain"

# Every other sequential cell is a scan flop or a listed synchronizer stage
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && [$inst getName] ni $plain} {
    error "[$inst getName] ($master) has no scan flop"
  }
}

write_stage
