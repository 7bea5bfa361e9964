# Each corner is timed in a session of its own, as sign-off times it, so that
# no figure mixes the slow and fast views. The DEF carries no timing aim of
# the flow, so the figures are those of the tables and of sign-off's
# parasitics.
source $::env(FLOW_HOOKS)
set corner $::env(CHECK_CORNER)
foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source flow/settings/timing.tcl
source flow/reading.tcl
set_thread_count $::env(THREADS)
read_signoff_parasitics $::env(FLOW_REPORTS)/layout_$corner [dict create [get_name [lindex [get_scenes] 0]] $corner]

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
