source /opt/signoff/sdc.tcl

# CLOCKS
# The tester runs both clock ports at 25 MHz in scan capture, as in shift. Its
# capture procedure (Integration notes, section Scan) gives clk its
# capture pulse first and pclk its pulse one period later, or either pulse
# alone; the two clocks never pulse together in capture.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TRANSITIONS
source constraints/transitions.sdc

# MODE
# Scan capture: the reset ports drive the registers' resets directly, and
# every register loads its functional input at the capture pulse.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is not held here: it is the input that changes between shift and
# capture, and its network is timed from its port below. The scan flip-flops'
# checks on their scan data inputs carry no condition, so the timer times
# them in every mode; leaving scan_en free adds its own network and nothing
# else to what capture with scan_en at 0 would time.

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORTS
# The tester applies the functional inputs during the shift before a capture
# and holds them, and strobes the functional outputs after it. Every port has
# a quarter of the period each way, as in shift.
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# FRONT-END PORT (WEST)
set front_end_inputs [get_ports {fe_valid fe_sample_0[*] fe_sample_1[*]}]
set front_end_outputs [get_ports {fe_blank[*] fe_gain_step[*]}]
set_input_delay {*}$core_outside -max 10.0 $front_end_inputs
set_input_delay {*}$core_outside -min 0.0 $front_end_inputs
set_output_delay {*}$core_outside -max 10.0 $front_end_outputs
set_output_delay {*}$core_outside -min 0.0 $front_end_outputs

# TIMING-BLOCK LINK (EAST)
set link_inputs [get_ports meas_ready]
set link_outputs [get_ports {meas_valid meas_data[*]}]
set_input_delay {*}$core_outside -max 10.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 10.0 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# APB (NORTH)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN (NORTH)
# Chains 0 to 14 are clocked by clk and chain 15 by pclk. The chains' ends
# keep the tester's quarter period in capture too.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# SCAN ENABLE (NORTH)
# The tester lowers scan_en after the last shift pulse and raises it after
# the capture pulses, within a quarter period of a clock edge and not before
# it. Its network reaches the scan flip-flops of both domains and the clock
# gates' test enables, so it is timed against both clocks: each register's
# scan enable must settle before the edge that follows the change and hold
# after the edge that precedes it.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 10.0 $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable
set_input_delay {*}$apb_outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_enable

# RESETS
# In scan mode each reset port drives the resets of its domain's registers
# directly. The tester holds both resets inactive through a capture and
# changes them only between patterns, so they are bounded to one period and
# carry no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS BETWEEN CLK AND PCLK
# The two clocks never pulse together in capture: each capture pulse comes
# at least one period after the last shift pulse, and pclk's one period after
# clk's. A path between the domains is therefore launched at least one period
# before the edge that captures it, and its launching clock's next edge comes
# after that capture (shift pulses, at which scan_en is 1 again and no
# functional input is loaded, do not count). Each crossing keeps a bound of
# one period, and hold between the clocks is never at stake.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
