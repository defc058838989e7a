# Feature slice, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off, as in every functional cycle
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The gather buffer macros have a typical view only, so they take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads: registers and buffers of the top's strips
# The partition's Liberty view is written without drivers, since write_timing_model adds the clock driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill and command inputs from the input stage and broadcast registers in the south strip
set south_inputs [get_ports {rst fill_* cmd_valid cmd_index* cmd_buffer cmd_run_end* cmd_drop cmd_tile_end cmd_mean* scan_in}]
set_input_delay {*}$outside -max 200 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# Command credit and scan output to the south strip
set south_outputs [get_ports {cmd_credit scan_out}]
set_output_delay {*}$outside -max 200 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Parent lane to its FIFO in the north strip
set_input_delay {*}$outside -max 200 [get_ports par_credit]
set_input_delay {*}$outside -min 0 [get_ports par_credit]
set north_outputs [get_ports {par_valid par_data* par_level* par_last}]
set_output_delay {*}$outside -max 200 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
