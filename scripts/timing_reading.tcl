source flow/setup.tcl
source flow/reading.tcl

# The worst setup and hold of one stage's database under each aim that
# READING_AIMS names as SHARE:COUPLING, on the wires that the stage has. On
# the routed stage READING_PARASITICS is flow for the flow's own extraction,
# or signoff for sign-off's via resistances and capacitance by corner.
# Placement and global-route estimates follow the flow's extraction rules,
# which carry one capacitance for both corners, so they are read as they are.
set stage $::env(READING_STAGE)
set parasitics $::env(READING_PARASITICS)
if {$stage in {place cts groute}} {
  set parasitics estimated
} elseif {$parasitics eq "signoff"} {
  read_signoff_parasitics $::env(FLOW_REPORTS)/reading_$stage [session_scenes]
} elseif {$parasitics ne "flow"} {
  error "READING_PARASITICS is $parasitics, not flow or signoff"
}

foreach aim $::env(READING_AIMS) {
  lassign [split $aim :] share coupling
  flow_aim_at_signoff $share $coupling
  switch $parasitics {
    estimated {
      estimate_parasitics [expr {$stage eq "groute" ? "-global_routing" : "-placement"}]
    }
    flow {
      flow_extract
    }
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "Timing reading: %s %s parasitics share %s coupling %s setup %.3f hold %.3f" \
    $stage $parasitics $share $coupling $setup $hold]
}
