set corner $::env(TRACE_CORNER)
set top $::env(TRACE_TOP)
set out $::env(TRACE_OUT)

# INPUTS
foreach path [concat $::env(TRACE_LIBERTY) $::env(TRACE_NETLIST) $::env(TRACE_SPEF) $::env(TRACE_SDC)] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing"
    exit 1
  }
}
set handle [open $::env(TRACE_SPEF)]
set header [read $handle 2000]
close $handle
if {![regexp -line {^\*DESIGN "(\S+)"} $header -> design] || $design ne $top} {
  puts "FAIL $::env(TRACE_SPEF) is not of design $top"
  exit 1
}
if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> scale] || abs($scale - $::env(TRACE_RC_SCALE)) > 1e-6} {
  puts "FAIL $::env(TRACE_SPEF) is not the $corner corner's extraction (capacitance unit $::env(TRACE_RC_SCALE) PF)"
  exit 1
}

foreach lib $::env(TRACE_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(TRACE_NETLIST)
link_design $top
read_spef $::env(TRACE_SPEF)

# CONSTRAINTS
# The port budgets count from the registers' mean arrival once the tree is
# marked as built. The SPEF is read again because the constraints' port
# loads are timed without parasitics until it is.
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
read_spef $::env(TRACE_SPEF)
file mkdir $out

# REFERENCE ARRIVALS
foreach clock [all_clocks] {
  set name [get_name $clock]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} {
    puts "FAIL the constraints name [llength $chosen] reference registers for $name"
    exit 1
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  puts [format "path_trace: %s reference %s mean %.4f early %.4f late %.4f" $name [get_full_name $pin] \
    [mean_clock_arrival $name] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# PATHS
set fields {slew cap input_pins fanout}
set traces [list \
  meas_ready [list -through [get_ports meas_ready]] \
  fe_inputs [list -from [get_ports {fe_valid fe_sample_0[*] fe_sample_1[*]}]]]
foreach {name selection} $traces {
  set file $out/${name}_${corner}.rpt
  report_checks {*}$selection -path_delay max -format full_clock_expanded \
    -fields $fields -digits 4 -group_path_count 1 > $file
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    puts "FAIL $name: [llength $paths] worst paths"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "path_trace: %s %s slack %.4f to %s" $name $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]

  # Endpoints in slack order until the first whose worst path passes no
  # cell matching the mark (hold cells).
  set marked_ends 0
  set marked_cells {}
  set clean ""
  foreach path [find_timing_paths {*}$selection -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set marked {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[string match $::env(TRACE_MARK) $instance]} {
          lappend marked $instance
        }
      }
    }
    if {![llength $marked]} {
      set clean $path
      break
    }
    incr marked_ends
    foreach instance [lsort -unique $marked] {
      dict incr marked_cells $instance
    }
  }
  if {$clean eq ""} {
    puts "FAIL $name: every endpoint's worst path passes a cell matching $::env(TRACE_MARK)"
    exit 1
  }
  puts [format "path_trace: %s %s %d endpoints ahead of the first whose worst path passes no %s cell, slack %.4f to %s" \
    $name $corner $marked_ends $::env(TRACE_MARK) [get_property $clean slack] [get_full_name [get_property $clean endpoint]]]
  if {[dict size $marked_cells]} {
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $marked_cells]
    puts [format "path_trace: %s %s %d cells matching %s on those paths, by endpoints: %s" $name $corner \
      [dict size $marked_cells] $::env(TRACE_MARK) [join [lmap {instance count} $ranked {list $instance $count}] ", "]]
  }
}
