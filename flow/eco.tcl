source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING ON EXTRACTED WIRES
flow_extract
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Only new and resized cells move, and only their nets are routed again.
global_route -start_incremental

# SRAM INPUTS ON LONG WIRES
# Sign-off's extraction reads the far end of a long wire slower than the
# flow's: a window SRAM's address pin at the end of 0.19 pF of wire read
# 0.16 ns of slew here and 0.387 ns at sign-off's fast corner, over the
# SRAM's 0.38 ns. Each SRAM input on a net with more wire than
# sram_input_wire_pf gets a buffer beside the pin.
set sram_inputs_split 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property [get_nets -of_objects $pin] wire_capacitance] <= $sram_input_wire_pf} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name sram_input_split -net_name sram_input_split
    incr sram_inputs_split
  }
}
puts "ECO: $sram_inputs_split SRAM inputs on long wires got a buffer beside the pin"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt

# REPORTS
flow_extract
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/eco_endpoints.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
