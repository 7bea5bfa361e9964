source flow/setup.tcl
source flow/reading.tcl
source flow/settings/route.tcl

set parasitics $::env(HOLD_CELLS_PARASITICS)
set pattern $::env(HOLD_CELLS_PATTERN)
set out $::env(HOLD_CELLS_OUT)
file mkdir [file dirname $out]

# PARASITICS AND AIM
# Estimates and the flow's extraction are read under the repair aim that
# setup.tcl gives, as the repairs read them. Sign-off's reading takes its aim
# and its parasitics.
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  groute {
    estimate_parasitics -global_routing
  }
  flow {
    flow_extract
  }
  signoff {
    flow_aim_at_signoff $signoff_share $signoff_coupling
    read_signoff_parasitics [file rootname $out]_spef [session_scenes]
  }
  default {
    puts "FAIL HOLD_CELLS_PARASITICS is $parasitics, not placement, groute, flow or signoff"
    exit 1
  }
}
sta::worst_slack_cmd min

# HOLD CELLS
# For each cell and scene the worst hold path through the cell's output, the
# cell's own delay on that path and that of every hold cell on it (chain).
# The slack less the delay is what the path would keep without the cell,
# loads and slews aside.
set cells [get_cells -quiet $pattern]
if {![llength $cells]} {
  puts "FAIL no cell matches $pattern"
  exit 1
}
set scenes [lmap scene [get_scenes] {get_name $scene}]
set table [open $out w]
puts $table [join {cell master scene slack delay chain startpoint launch endpoint capture endpoint_master} \t]
set unconstrained 0
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    puts "FAIL $name ($master) has [llength $input] inputs and [llength $output] outputs, not a buffer"
    exit 1
  }
  set input_name [get_full_name $input]
  set output_name [get_full_name $output]
  foreach scene $scenes {
    set worst ""
    foreach path_end [find_timing_paths -through $output -path_delay min -scenes $scene \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path_end]
      }
    }
    if {$worst eq ""} {
      incr unconstrained
      puts $table [join [list $name $master $scene - - - - - - - -] \t]
      continue
    }
    lassign $worst slack path_end
    set arrivals {}
    set chain 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      dict set arrivals [get_full_name $pin] $arrival
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
          && [string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
        set chain [expr {$chain + $arrival - $previous}]
      }
      set previous $arrival
    }
    if {![dict exists $arrivals $input_name] || ![dict exists $arrivals $output_name]} {
      puts "FAIL the worst hold path through $output_name in $scene does not pass $input_name"
      exit 1
    }
    set delay [expr {[dict get $arrivals $output_name] - [dict get $arrivals $input_name]}]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    set endpoint [get_property $path_end endpoint]
    set endpoint_cell [get_cells -quiet -of_objects $endpoint]
    set endpoint_master [expr {[get_property $endpoint is_port] ? "port" : [get_property $endpoint_cell ref_name]}]
    puts $table [join [list $name $master $scene [format %.4f $slack] [format %.4f $delay] [format %.4f $chain] \
      [get_full_name [get_property $path_end startpoint]] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
      [get_full_name $endpoint] [expr {$capture eq "" ? "-" : [get_name $capture]}] $endpoint_master] \t]
  }
}
puts $table "#margin\t$hold_margin"
puts $table "#parasitics\t$parasitics"
puts $table "#cells\t[llength $cells]\t[join $scenes ,]"
close $table
puts [format "hold_cells: %d cells, %d scenes, %d cell-scene pairs with no hold path, %s parasitics, worst hold %.4f ns, in %s" \
  [llength $cells] [llength $scenes] $unconstrained $parasitics [expr {[sta::worst_slack_cmd min] * 1e9}] $out]
