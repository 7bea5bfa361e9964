set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set top $::env(CHECK_TOP)
set tolerance 0.020
set derate(max) 1.05
set derate(min) 0.95
set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}
proc finish {} {
  if {$::faults > 0} {
    puts "check_views_timing: $::corner $::side: $::faults faults"
    exit 1
  }
  puts "check_views_timing: $::corner $::side: passed"
  exit 0
}
set inputs [concat $::env(CHECK_LIBERTY) $::env(CHECK_NETLIST) $::env(CHECK_SPEF)]
if {$side eq "model"} {
  lappend inputs $::env(CHECK_MODEL) $work/flat.tsv $work/wrapper.v
}
foreach path $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing"
    exit 1
  }
}
file mkdir $work

foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
if {$side ne "model"} {
  # PARASITICS
  # The header names the block and carries the corner's capacitance factor,
  # and every driver of the netlist has its net's parasitics.
  set handle [open $::env(CHECK_SPEF)]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DESIGN "(\S+)"} $header -> design] || $design ne $top} {
    fail "$::env(CHECK_SPEF) is not of design $top"
  }
  if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> scale] || abs($scale - $::env(CHECK_RC_SCALE)) > 1e-6} {
    fail "$::env(CHECK_SPEF) has no capacitance unit of $::env(CHECK_RC_SCALE) PF"
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  read_spef $::env(CHECK_SPEF)
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no summary from report_parasitic_annotation"
  } elseif {$unannotated > 0} {
    fail "$unannotated drivers have no parasitics in $::env(CHECK_SPEF)"
  } else {
    puts "every driver of [llength [get_nets *]] nets is annotated"
  }
  if {$side eq "parasitics"} {
    finish
  }

  # WRAPPER FOR THE MODEL
  # The block stands as one instance, with its buses whole.
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} bus
    dict lappend buses $bus $name
    set direction($bus) [get_property $port direction]
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set range ""
    if {[lindex $bits 0] ne $bus} {
      set indexes [lmap bit $bits {regexp -inline {\d+(?=\]$)} $bit}]
      set range "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "
    }
    lappend declarations "  $direction($bus) $range$bus;"
    lappend connections "    .$bus\($bus\)"
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module ${top}_model ([join [dict keys $buses] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $top u_block (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $work/wrapper.v
  link_design ${top}_model
}

# CONSTRAINTS
# Both sides get ideal ports, zero port delays, a load of 10 fF and the 5%
# OCV derates, as the chip applies them to every cell. Each port is timed
# against the clock of its own domain.
foreach {clock period} {clk 6.666 pclk 20.0} {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0 [all_inputs]
set_load 0.010 [all_outputs]
foreach delay {max min} early_late {late early} {
  set_timing_derate -$early_late -cell_delay $derate($delay)
  set_timing_derate -$early_late -net_delay $derate($delay)
}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|pclk|scan_mode|scan_en)$}]
set data_outputs [lmap port [all_outputs] {get_full_name $port}]
foreach clock {clk pclk} {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock $clock -add_delay [get_ports $data_outputs]
}
# Both resets are asserted asynchronously, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# PORT FIGURES
# With zero port delays the worst slack of each port, edge and check is its
# arc as seen from outside.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return "-"
  }
  return [format %.4f $slack]
}
set figures {}
foreach port $data_inputs {
  foreach edge {rise fall} {
    foreach delay {max min} {
      dict set figures "$port $edge $delay" [worst_slack -${edge}_from [get_ports $port] -path_delay $delay]
    }
  }
}
foreach port $data_outputs {
  foreach edge {rise fall} {
    foreach delay {max min} {
      dict set figures "$port $edge $delay" [worst_slack -${edge}_to [get_ports $port] -path_delay $delay]
    }
  }
}

# INSERTION DELAY
# The flat side's earliest and latest clock pin, against the model's clock
# tree arcs at an ideal clock edge, derated as the chip derates them.
foreach clock {clk pclk} {
  if {$side eq "flat"} {
    with_output_to_variable latency [list report_clock_latency -clock $clock -digits 4]
    foreach edge {rise fall} {
      set pattern [string map [list @ $edge] {@ -> @\n.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency}]
      if {[regexp $pattern $latency -> early late]} {
        dict set figures "$clock $edge insertion min" [format %.4f $early]
        dict set figures "$clock $edge insertion max" [format %.4f $late]
      } else {
        fail "no $edge latency of $clock from report_clock_latency"
      }
    }
  } else {
    set handle [open $::env(CHECK_MODEL)]
    set text [read $handle]
    close $handle
    set pattern [string map [list @ $clock] {pin\("@"\) \{(.*?)\n    \}}]
    if {![regexp $pattern $text -> pin]} {
      fail "no pin $clock in the model"
      continue
    }
    foreach delay {min max} {
      foreach edge {rise fall} {
        set pattern [string map [list @delay $delay @edge $edge] {timing_type : @delay_clock_tree_path;.*?cell_@edge\(\w+\) \{\s*values\("([-0-9.]+)[,"]}]
        if {[regexp $pattern $pin -> value]} {
          dict set figures "$clock $edge insertion $delay" [format %.4f [expr {$value * $derate($delay)}]]
        } else {
          dict set figures "$clock $edge insertion $delay" "-"
        }
      }
    }
  }
}

set table [open $work/$side.tsv w]
dict for {key value} $figures {
  puts $table "$key\t$value"
}
close $table
puts "$side: [dict size $figures] figures in $work/$side.tsv"
foreach clock {clk pclk} {
  puts [format "$corner: %s insertion %s to %s ns" $clock [dict get $figures "$clock rise insertion min"] \
    [dict get $figures "$clock rise insertion max"]]
}
if {$side eq "flat"} {
  finish
}

# COMPARISON
set flat {}
set handle [open $work/flat.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] key value
  dict set flat $key $value
}
close $handle
set compared 0
set worst 0.0
set worst_key ""
dict for {key value} $figures {
  if {![dict exists $flat $key]} {
    fail "$key: not in the flat figures"
    continue
  }
  set flat_value [dict get $flat $key]
  if {$flat_value eq "-" && $value eq "-"} {
    continue
  }
  if {$flat_value eq "-" || $value eq "-"} {
    fail "$key: flat $flat_value, model $value"
    continue
  }
  incr compared
  set difference [expr {$value - $flat_value}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  if {abs($difference) > $tolerance} {
    fail [format "%s: model %.3f ns, flat %.3f ns, off by %+.3f ns" $key $value $flat_value $difference]
  }
}
if {[dict size $flat] != [dict size $figures]} {
  fail "the flat side has [dict size $flat] figures, the model [dict size $figures]"
}
if {$compared == 0} {
  fail "no figure compared"
} else {
  puts [format "$corner: %d figures compared, worst difference %+.4f ns (%s)" $compared $worst $worst_key]
}
finish
