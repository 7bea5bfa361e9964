source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 6.666 [get_ports clk]

# APB CLOCK
create_clock -name pclk -period 20.0 [get_ports pclk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TRANSITIONS
source constraints/transitions.sdc

# MODE
# Mission mode: scan shift and the reset synchronizer bypass are off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# FRONT-END PORT (WEST)
set core_outside [at_mean_arrival clk]
set front_end_inputs [get_ports {fe_valid fe_sample_0[*] fe_sample_1[*]}]
set front_end_outputs [get_ports {fe_blank[*] fe_gain_step[*]}]
set_input_delay {*}$core_outside -max 4.33 $front_end_inputs
set_input_delay {*}$core_outside -min 0.0 $front_end_inputs
set_output_delay {*}$core_outside -max 4.33 $front_end_outputs
set_output_delay {*}$core_outside -min 0.0 $front_end_outputs

# TIMING-BLOCK LINK (EAST)
set link_inputs [get_ports meas_ready]
set link_outputs [get_ports {meas_valid meas_data[*]}]
set_input_delay {*}$core_outside -max 3.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.0 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# APB (NORTH)
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets are asserted asynchronously and reach only their reset
# synchronizers in this mode. A bound of one period of their own clock keeps
# the wires short; hold does not apply to an asynchronous assertion.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS BETWEEN CLK AND PCLK
# The APB handshake is synchronized at each end, and its held address and data
# are read only after the synchronized request. Each crossing is bounded to one
# core period, so that held data settle before the request that qualifies them;
# the clocks are asynchronous, so hold between them means nothing.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PORTS
# Chains 0 to 14 are clocked by clk and chain 15 by pclk. The scan ports have
# no function in this mode and keep a quarter of their clock's period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 1.67 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1.67 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]
