# rbc_top functional mode of revision D, the 1.25 GHz grade (units ps, fF)

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The event FIFO and output buffer macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. At this grade each budget keeps its
# share of the period: the specification's at 943 ps times 800/943, rounded up to the ps, the stricter
# side. Events 425 -> 361 ps, bitmap 470 -> 399 ps, pass-through 520 -> 442 ps in and 380 -> 323 ps out.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_half [expr {0.5 * 800}]
set apb_half [expr {0.5 * 10000}]

# Event link
set_input_delay {*}$core -max 361 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 361 [get_ports ev_ready]
set_output_delay {*}$core -min 0 [get_ports ev_ready]

# Bitmap link
set_input_delay {*}$core -max 399 [get_ports bm_ready]
set_input_delay {*}$core -min 0 [get_ports bm_ready]
set_output_delay {*}$core -max 399 [get_ports {bm_valid bm_data[*] bm_last}]
set_output_delay {*}$core -min 0 [get_ports {bm_valid bm_data[*] bm_last}]

# Pass-through bus
set_input_delay {*}$core -max 442 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 323 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_half $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_half $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, chain 18 on the APB clock
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17]}]
set_input_delay {*}$core -max $core_half $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $apb_half [get_ports {scan_in[18]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb -max $apb_half [get_ports {scan_out[18]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[18]}]

# Crossings between clk and pclk
# Every crossing is a request/acknowledge handshake through two-flop synchronizers, and its data is
# held until the synchronized request has arrived. We bound each path to one core period so that
# the data settles before the request, and drop the hold check, which has no meaning across these clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through reset synchronizers in each domain.
# We bound them to one core period like the crossings, so that assertion reaches every synchronizer
# and the gated ready outputs within a cycle, and leave out hold, which the synchronizers cover.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
