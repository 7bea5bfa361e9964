foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# KERNEL SRAM WITHOUT READS
# Its outputs are cut from their nets, which leaves the read group of that
# SRAM without a path.
foreach iterm [[$block findInst u_correlator.u_kernel_ram.u_macro] getITerms] {
  if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
    $iterm disconnect
  }
}
write_def $::env(CASE_OUT)
