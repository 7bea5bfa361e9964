# Each corner is timed in a session of its own, as sign-off times it, so that
# no figure mixes the slow and fast views. The DEF carries no timing aim of
# the flow, so the figures are those of the tables and the extraction.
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

# EXTRACTION
source $::env(FLOW_RC)
flow_extraction_rules $::env(FLOW_RCX_RULES)
set_thread_count $::env(THREADS)
flow_extract

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
