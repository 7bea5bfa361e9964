source flow/setup.tcl

# The worst setup and hold of one stage's database under each aim that
# READING_AIMS names as SHARE:COUPLING, on the wires that the stage has.
set stage $::env(READING_STAGE)
foreach aim $::env(READING_AIMS) {
  lassign [split $aim :] share coupling
  flow_aim_at_signoff $share $coupling
  switch $stage {
    place - cts { estimate_parasitics -placement }
    groute { estimate_parasitics -global_routing }
    default { flow_extract }
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "Timing reading: %s share %s coupling %s setup %.3f hold %.3f" $stage $share $coupling $setup $hold]
}
