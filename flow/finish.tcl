source flow/setup.tcl
source flow/settings/route.tcl
set reports $::env(FLOW_REPORTS)

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
flow_check_wiring
drt::check_drc -output_file $reports/final_drc.rpt

# TIMING ON EXTRACTED WIRES
flow_extract
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/final_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -sort_by_slack -format end > $reports/final_hold_endpoints.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_layout_nets
report_clock_latency -digits 3 > $reports/final_latency.rpt
report_design_area

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# SIGN-OFF READING
# The route gate judges timing as sign-off reads it, without the repair
# margin and on sign-off's parasitics; the database keeps the repair aim.
source flow/reading.tcl
flow_aim_at_signoff $signoff_share $signoff_coupling
read_signoff_parasitics $reports/reading [session_scenes]
puts [format "Sign-off reading: worst setup slack %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "Sign-off reading: worst hold slack %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# HOLD ALLOWANCE
# A port's delay is launched at its reference register's clock arrival, which
# sign-off takes with the early derate of the constraints and this reading
# without it. The route gate sizes its hold allowance from the larger mean
# register arrival of the two clocks at the fast corner.
set arrival_sums [dict create]
set arrival_counts [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 100} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $arrival_sums $name]} {
      dict set arrival_sums $name 0.0
    }
    dict incr arrival_counts $name
    dict set arrival_sums $name [expr {[dict get $arrival_sums $name] + $arrival}]
  }
}
set fast_arrival 0.0
dict for {clock count} $arrival_counts {
  set fast_arrival [expr {max($fast_arrival, [dict get $arrival_sums $clock] / $count)}]
}
puts [format "Sign-off reading: mean register clock arrival at the fast corner %.3f" $fast_arrival]
