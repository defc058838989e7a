# Fill cells

source $::env(FLOW_DIR)/common.tcl
read_stage

# Fill every gap in the rows
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose
global_connect
write_stage
