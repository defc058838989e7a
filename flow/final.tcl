# Final database and views

source $::env(FLOW_DIR)/common.tcl
read_stage
global_connect

# Rename nets that share an instance's name, since the SPEF name map then reads their nodes as pins
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets named like an instance"
write_stage

# Netlist without fill and taps, and the DEF for streaming
set base [file rootname $::env(OUTPUT)]
write_def $base.def
write_verilog -remove_cells [concat $::env(FINAL_FILL_CELLS) $::env(TAP_CELL)] $base.v
puts "Wrote $base.def and $base.v"

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
puts "Wrote $base.spef"

# Trace the chains again on the routed netlist
write_scan_chains $base.chains
