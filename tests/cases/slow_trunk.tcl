foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# TRUNK ON DELAY CELLS
# The routed wires stay, and the trunk's nine stages take several
# nanoseconds more.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_*_buffer [$inst getName]]} {
    $inst swapMaster $delay_cell
  }
}
write_def $::env(CASE_OUT)
