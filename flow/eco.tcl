source flow/setup.tcl
source flow/settings/route.tcl
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING ON EXTRACTED WIRES
flow_extract
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only new and resized cells move, and only their nets are routed again.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt

# REPORTS
flow_extract
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/eco_endpoints.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
