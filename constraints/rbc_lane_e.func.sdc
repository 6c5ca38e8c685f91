# rbc_lane functional mode of revision E, revision C in the 200 x 240 um slot (units ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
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

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers. The top balances its
# own registers with the lane's, so these budgets are also the top's, seen from the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane-to-top signals
# Each is registered in the lane and in the top, so each side of the pin gets half the
# period: 0.5 x 943 = 471.5 ps. The scan ports take the same share here.
set half_period [expr {0.5 * 943}]
set lane_inputs [get_ports {rst_n ev_valid ev_data[*] swap rule[*] scan_en scan_in[*]}]
set lane_outputs [get_ports {ev_credit px_valid px_data[*] swap_ready sat_event scan_out[*]}]
set_input_delay {*}$outside -max $half_period $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $half_period $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Pass-through bus
# The top's budgets at 943 ps are 520 ps in and 380 ps out. The top's wire from a lane pin to its
# port measured about 30 ps in release 1.0's top, and the top's tree may reach neighbour lanes up to
# 30 ps apart, so each lane budget takes the top's plus an allowance of 35 ps:
#   pt_in:  520 + 35 = 555 ps
#   pt_out: 380 + 35 = 415 ps
# From a neighbour lane, pt_in sees that lane's output path of 943 - 30 - 415 = 498 ps, plus 10 ps
# across the channel and the 30 ps between the lanes' clocks: 538 ps, within 555.
# The 30 ps by which the top's clock tree may reach neighbour lanes apart is held by the sender, as in
# the other revisions: pt_out changes no earlier than 30 ps after the mean arrival, and pt_in takes new
# data from the mean arrival on.
set_input_delay {*}$outside -max 555 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 415 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {pt_out[*]}]
