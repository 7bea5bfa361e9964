foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# SCAN ENABLE LEAF BUFFER REMOVED
# Its net stays with its test enables on it and nothing to drive it.
odb::dbInst_destroy [$block findInst scan_enable_buffer_0_0]
write_def $::env(CASE_OUT)
