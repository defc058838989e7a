# Uzhhorod-OPU top, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name csr_clk -period 5000 [get_ports csr_clk]
set_clock_uncertainty -setup 30 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# Hold scan off, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads: the voxelizer and register port load 5 fF, the NPU bridge 10 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {s_vox_tready csr_ack csr_rdata* scan_out*}]
set_load 10 [get_ports {m_feat_tvalid m_feat_tdata* m_feat_tuser* m_feat_tlast m_geo_tvalid m_geo_tdata* m_geo_tuser* m_geo_tlast}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# Voxel input from the voxelizer
set vox_inputs [get_ports {s_vox_tvalid s_vox_tdata* s_vox_tlast}]
set_input_delay {*}$core_outside -max 380 $vox_inputs
set_input_delay {*}$core_outside -min 0 $vox_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_vox_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_vox_tready]

# Parent features and level tables to the NPU bridge
set npu_inputs [get_ports {m_feat_tready m_geo_tready}]
set npu_outputs [get_ports {m_feat_tvalid m_feat_tdata* m_feat_tuser* m_feat_tlast m_geo_tvalid m_geo_tdata* m_geo_tuser* m_geo_tlast}]
set_input_delay {*}$core_outside -max 500 $npu_inputs
set_input_delay {*}$core_outside -min 0 $npu_inputs
set_output_delay {*}$core_outside -max 500 $npu_outputs
set_output_delay {*}$core_outside -min 0 $npu_outputs

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$csr_outside -max 2000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 2000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Scan chains 0 to 6 shift on clk, chain 7 on csr_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$csr_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[7]}]

# With scan_en held at 0 every scan flop selects D, so scan_in cannot reach a flop, and scan_out has no receiver in
# functional mode; both carry no functional setup path, and their hold checks stay
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# The request and acknowledge levels cross through two-flop synchronizers, and the handshake holds address, data and
# read data stable while the other side samples them, so each crossing needs only a bound on its wire and logic delay
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# The resets assert asynchronously and are released through opu_reset_sync, so their pins need only a bounded delay
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
