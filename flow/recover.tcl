source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/reading.tcl
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING AS SIGN-OFF READS IT
flow_aim_at_signoff $signoff_share $signoff_coupling
read_signoff_parasitics $reports/recover_parasitics [session_scenes]
report_worst_slack -max
report_worst_slack -min
report_design_area

# POWER RECOVERY
bind_clock_routes $clock_route_reach
global_route -start_incremental
repair_clock_slew $clock_slew_aim $clock_buffer_sizes
repair_timing -recover_power $recover_share -setup_margin $recover_setup_margin
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
flow_repair_hold $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/recover_drc.rpt
check_antennas -report_file $reports/recover_antennas.rpt

# REPORTS
read_signoff_parasitics $reports/recover_parasitics [session_scenes]
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/recover_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/recover_electrical.rpt
sram_pin_report $reports/recover_sram_pins.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_layout_nets
report_design_area

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
