source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/reading.tcl
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING AS SIGN-OFF READS IT
# The repairs of this stage read sign-off's parasitics under sign-off's aim,
# so that slew at the SRAM pins and hold come out as sign-off finds them.
flow_aim_at_signoff $signoff_share $signoff_coupling
read_signoff_parasitics $reports/eco_parasitics [session_scenes]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt
sram_pin_report $reports/eco_sram_pins_before.rpt

# REPAIR
# Only new and resized cells move, and only their nets are routed again.
bind_clock_routes $clock_route_reach
global_route -start_incremental
repair_clock_slew $clock_slew_aim $clock_buffer_sizes
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
flow_repair_hold $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt

# REPORTS
read_signoff_parasitics $reports/eco_parasitics [session_scenes]
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/eco_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
sram_pin_report $reports/eco_sram_pins.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_layout_nets

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
