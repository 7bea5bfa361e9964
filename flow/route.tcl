source flow/setup.tcl
source flow/settings/route.tcl
set reports $::env(FLOW_REPORTS)
set step $::env(FLOW_ROUTE_STEP)

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

bind_clock_routes $clock_route_reach

if {$step eq "global"} {
  # GLOBAL ROUTE
  global_route -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # REPAIR ON GLOBAL ROUTES
  # The nets that a round reroutes can come out longer than their first
  # routes, so a second round mends what the first one left: after one round
  # 16 data pins read up to 1.54 ns of slew and setup fell from +0.49 to
  # -0.28 ns.
  foreach report {congestion_first_round congestion_repaired} {
    global_route -start_incremental
    repair_clock_slew $clock_slew_aim $clock_buffer_sizes {estimate_parasitics -global_routing}
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $groute_setup_margin
    flow_repair_hold $groute_hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/$report.rpt
  }

  # ANTENNAS
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement

  # REPORTS
  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/groute_endpoints.rpt
  report_checks -path_delay min -scenes fast -group_path_count 30 -sort_by_slack -format end > $reports/groute_hold_endpoints.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_layout_nets
  report_design_area
} else {
  # DETAILED ROUTE
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64

  # REPAIR ON EXTRACTED WIRES
  # Nets that leave a pair's channel by its mouth can run far longer than
  # their global routes, so slew, load and setup are repaired once more. The
  # router's extraction read hold up to 46 ps above sign-off's (layout run
  # 8), so hold waits for the ECO stage and sign-off's parasitics.
  flow_repair_routed $routed_setup_margin $slew_margin $cap_margin
  report_worst_slack -max
  report_worst_slack -min
  report_layout_nets
  check_antennas -report_file $reports/route_antennas.rpt
  report_wire_length -summary
}

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
