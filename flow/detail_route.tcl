# Detailed route

source $::env(FLOW_DIR)/common.tcl
read_stage
set_layers

detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $::env(REPORT_DIR)/5_2_route.drc.rpt -drc_report_iter_step 5 -verbose 1

# Repair antennas and route the diodes in
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $::env(REPORT_DIR)/5_2_route.drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORT_DIR)/5_2_route.antennas.rpt
global_connect
write_stage
