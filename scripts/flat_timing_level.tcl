# Flat timing inputs of one level

set level $::env(LEVEL)
set source $::env(INPUT)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
puts "flat_timing: $level from $source"

# Read the slow corner's cells and macros, which the wire estimate needs for its pin loads
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $source

# Write the netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "flat_timing: wrote $netlist"

# Extract routed wires, or estimate placed ones as the flow does
if {$::env(KIND) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}
puts "flat_timing: wrote $::env(KIND) parasitics to $spef"
