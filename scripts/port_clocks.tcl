source flow/setup.tcl
source flow/reading.tcl

# Clock arrivals of the port registers and the record FIFO's entry gates
# against the registers' mean, in one scene, each pin midway between its
# early and late arrival as the constraints' procedure measures the mean.
set parasitics $::env(PORT_CLOCKS_PARASITICS)
set scene $::env(PORT_CLOCKS_SCENE)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  flow {
    flow_extract
  }
  signoff {
    flow_aim_at_signoff $signoff_share $signoff_coupling
    read_signoff_parasitics $::env(PORT_CLOCKS_WORK) [session_scenes]
  }
  default {
    puts "FAIL PORT_CLOCKS_PARASITICS is $parasitics, not placement, flow or signoff"
    exit 1
  }
}
if {$scene ni [lmap item [get_scenes] {get_name $item}]} {
  puts "FAIL the session has no scene $scene"
  exit 1
}

proc middle_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    puts "FAIL no rising clk arrival at [get_full_name $pin] in $scene"
    exit 1
  }
  expr {($early + $late) / 2}
}

set mean [mean_clock_arrival clk $scene]
puts [format "port_clocks: %s parasitics, scene %s, registers' mean %.4f ns" $parasitics $scene $mean]
foreach {label pattern} $::env(PORT_CLOCKS_GROUPS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    puts "FAIL no pin matches $pattern"
    exit 1
  }
  set offsets [lmap pin $pins {expr {[middle_arrival $pin $scene] - $mean}}]
  puts [format "port_clocks: %s, %d pins, %.4f to %.4f ns from the mean, on average %.4f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
}
