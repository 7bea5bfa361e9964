source flow/setup.tcl
source flow/reading.tcl

# The worst setup and hold of one stage's database under each aim that
# READING_AIMS names as SHARE:COUPLING, on the wires that the stage has.
# READING_PARASITICS is flow for the flow's own wire values and extraction,
# or signoff for sign-off's via resistances and capacitance by corner.
set stage $::env(READING_STAGE)
set parasitics $::env(READING_PARASITICS)
switch $parasitics {
  flow {}
  signoff {
    switch $stage {
      place - cts - groute { scale_wire_values [session_scenes] }
      default { read_signoff_parasitics $::env(FLOW_REPORTS)/reading_$stage [session_scenes] }
    }
  }
  default { error "READING_PARASITICS is $parasitics, not flow or signoff" }
}

foreach aim $::env(READING_AIMS) {
  lassign [split $aim :] share coupling
  flow_aim_at_signoff $share $coupling
  switch $stage {
    place - cts { estimate_parasitics -placement }
    groute { estimate_parasitics -global_routing }
    default {
      if {$parasitics eq "flow"} {
        flow_extract
      }
    }
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "Timing reading: %s %s parasitics share %s coupling %s setup %.3f hold %.3f" \
    $stage $parasitics $share $coupling $setup $hold]
}
