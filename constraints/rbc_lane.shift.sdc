# rbc_lane scan shift mode (units ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets half the 10 ns shift period, the scan chains' ports as the others.
set half_period [expr {0.5 * 10000}]
set lane_inputs [get_ports {rst_n ev_valid ev_data[*] swap rule[*] pt_in[*] scan_in[*]}]
set lane_outputs [get_ports {ev_credit px_valid px_data[*] swap_ready sat_event pt_out[*] scan_out[*]}]
set_input_delay {*}$outside -max $half_period $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $half_period $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
