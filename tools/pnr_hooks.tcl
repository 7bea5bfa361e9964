# Hooks of the place-and-route tool (laypnr 0.25.0). The layout scripts in
# flow/ keep to OpenROAD's commands and call these procs where laypnr's own
# commands or options serve; flow/setup.tcl sources this file first, from
# FLOW_HOOKS. Another tool needs a new copy of this file alone.

# Timing, repairs and reports aim at what sign-off reads (set_signoff_aim:
# its maximum RC at the slow corner and its coupling).
proc flow_aim_at_signoff {} {
  set_signoff_aim
}

# Extraction rules, from which the estimates before routing foretell
# extraction.
proc flow_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Extraction of the routed metal, handed straight to the timer.
proc flow_extract {} {
  extract_parasitics -for_timing
}

# Global placement with a fixed draw, so that runs repeat.
proc flow_global_placement {density seed args} {
  global_placement -density $density -random_seed $seed {*}$args
}

# Slew, load, setup and hold repaired once more on extracted wires after
# detailed routing, with the touched nets routed again.
proc flow_repair_routed {hold_margin slew_margin cap_margin} {
  repair_routed_timing -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# The failing paths by register, each with its cause (logic, wire or skew).
proc flow_failing_paths {scene file} {
  report_failing_paths -format tsv -scene $scene -file $file
}

# Opens and unrouted nets of the routed database.
proc flow_check_wiring {} {
  check_wiring
}
