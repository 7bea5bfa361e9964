source flow/setup.tcl
set view $::env(FLOW_VIEW)
set out $::env(FLOW_OUTPUT)
flow_extract

if {$view eq "layout"} {
  # ABSTRACT, NETLIST AND PARASITICS
  write_abstract_lef $out.lef
  write_verilog $out.v
  extract_parasitics
  write_spef $out.spef
  write_sdc -map_hpins ${out}_func.sdc
} elseif {$view eq "shift"} {
  # SHIFT CONSTRAINTS
  write_sdc -map_hpins ${out}_shift.sdc
} else {
  # TIMING VIEW
  # The chip's own drivers and loads replace the block's assumed ones.
  set_drive 0 [all_inputs]
  set_load 0 [all_outputs]
  write_timing_model -scene $view -library_name ${::env(FLOW_TOP)}_$view ${out}_$view.lib
}
