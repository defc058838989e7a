# Final database and views

source $::env(FLOW_DIR)/common.tcl
read_stage
global_connect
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
