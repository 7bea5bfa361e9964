# Hooks of the place-and-route tool (laypnr 0.25.0). The layout scripts in
# flow/ keep to OpenROAD's commands and call these procs where laypnr's own
# commands or options serve; flow/setup.tcl sources this file first, from
# FLOW_HOOKS. Another tool needs a new copy of this file alone.

# Timing and repairs aim at what sign-off reads, with a margin (set_signoff_aim:
# its maximum RC at the slow corner). The share is the factor on late data;
# left out, the tool takes 1.15 for a design with clock gates. The coupling
# factor is how far switching neighbours put late edges off: 1 not at all,
# 2 (the default) as the tool foresees it.
proc flow_aim_at_signoff {{share {}} {coupling {}}} {
  set options {}
  if {$share ne ""} {
    lappend options -share $share
  }
  if {$coupling ne ""} {
    lappend options -coupling $coupling
  }
  set_signoff_aim {*}$options
}

# The aim is kept in the database, so a session that writes views as sign-off
# reads them ends it (set_signoff_aim -off).
proc flow_aim_off {} {
  set_signoff_aim -off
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

# Slew, load and setup repaired once more on extracted wires after detailed
# routing, with the touched nets routed again. Hold is left to the ECO stage,
# which reads sign-off's parasitics.
proc flow_repair_routed {setup_margin slew_margin cap_margin} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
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

# Hold repaired at the ends that miss the margin alone (repair_timing -hold
# -hold_missed_only). The tool otherwise pads ends that meet the margin
# narrowly, for switching neighbours and variation that sign-off does not
# read: 489 hold buffers in the ECO stage of a trial layout whose worst hold
# on sign-off's parasitics already met the margin.
proc flow_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# A bound on a net's routed length (set_net_routing -max_length, in
# microns). The routers take bound nets first and make them give way last,
# and keep to the bound as far as they can.
proc flow_net_max_length {nets length} {
  set_net_routing -max_length $length $nets
}
