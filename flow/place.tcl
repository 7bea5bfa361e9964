source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/scan.tcl
set reports $::env(FLOW_REPORTS)

# FIRST PLACEMENT
# A placement by wire length alone gives the registers' places for the chains.
flow_global_placement $place_density $place_seed
stitch_scan_chains
build_scan_enable_tree [[$block findBTerm $scan_enable_port] getNet]

# PORT BUFFERS
# Every port that switches meets a buffer of its own beside its pin.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
flow_global_placement $place_density $place_seed -timing_driven -incremental

# REPAIR
# The scan enable and other wide nets get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} > $reports/place_paths.rpt
flow_failing_paths slow $reports/place_failing.tsv
report_wns -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
