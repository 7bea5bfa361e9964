source flow/setup.tcl
source flow/settings/cts.tcl

# A stage's hold repair once more on its own database, under the scenes that
# FLOW_TEST_SDCS gives and the aim and margin named here. With strip at 1 the
# stage's hold cells are taken out first; cells that hold repair resized keep
# their size.
set pattern $::env(HOLD_TRIAL_PATTERN)
set strip $::env(HOLD_TRIAL_STRIP)
set parasitics $::env(HOLD_TRIAL_PARASITICS)
set aim $::env(HOLD_TRIAL_AIM)
set margin [expr {$::env(HOLD_TRIAL_MARGIN) eq "" ? $hold_margin : $::env(HOLD_TRIAL_MARGIN)}]
switch $aim {
  repair {}
  signoff {
    flow_aim_at_signoff $signoff_share $signoff_coupling
  }
  default {
    puts "FAIL HOLD_TRIAL_AIM is $aim, not repair or signoff"
    exit 1
  }
}
set scenes [lmap scene [get_scenes] {get_name $scene}]
proc wires {} {
  switch $::parasitics {
    placement {
      estimate_parasitics -placement
    }
    flow {
      flow_extract
    }
    default {
      puts "FAIL HOLD_TRIAL_PARASITICS is $::parasitics, not placement or flow"
      exit 1
    }
  }
}

proc worst_hold {scenes} {
  set worst {}
  foreach scene $scenes {
    set slack Inf
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path_end slack])}]
    }
    lappend worst $scene [format %.4f $slack]
  }
  return $worst
}

# TAKING THE HOLD CELLS OUT
set cells [get_cells -quiet $pattern]
if {![llength $cells]} {
  puts "FAIL no cell matches $pattern"
  exit 1
}
set before [llength $cells]
if {$strip} {
  remove_buffers $cells
  set left [llength [get_cells -quiet $pattern]]
  if {$left} {
    puts "FAIL $left of $before hold cells are still in the design"
    exit 1
  }
}
wires
puts "hold_trial: before repair [worst_hold $scenes]"

# REPAIR
repair_timing -hold -hold_margin $margin
wires
set after [llength [get_cells -quiet $pattern]]
puts "hold_trial: after repair [worst_hold $scenes]"
puts [format "hold_trial: scenes %s, aim %s, margin %s ns, %s parasitics: %d hold cells, %d taken out, %d after repair" \
  [join $scenes ,] $aim $margin $parasitics $before [expr {$strip ? $before : 0}] $after]
