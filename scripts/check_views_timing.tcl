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
set slews $::env(CHECK_SLEWS)
set loads $::env(CHECK_LOADS)
proc point_name {slew load} {
  format "%.1f ns %.0f fF" $slew [expr {$load * 1000}]
}
proc flat_table {load} {
  format "%s/flat_%.0ffF.tsv" $::work [expr {$load * 1000}]
}
if {$side eq "model"} {
  lappend inputs $::env(CHECK_MODEL) $work/wrapper.v
  foreach load $loads {
    lappend inputs [flat_table $load]
  }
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
# Both sides get zero port delays and the 5% OCV derates, as the chip applies
# them to every cell. Each port is timed against the clock of its own domain.
foreach {clock period} {clk 6.666 pclk 20.0} {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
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

# INSERTION DELAY
# The flat side's earliest and latest clock pin, against the model's clock
# tree arcs at the clock's slew, derated as the chip derates them.
if {$side eq "model"} {
  set handle [open $::env(CHECK_MODEL)]
  set model_text [read $handle]
  close $handle
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\);\s*\}} $model_text] {
    dict set templates $name [split $index ,]
  }
}

# Linear in the slew between index values and beyond the last two, as the
# timer reads a table.
proc table_value {template values slew} {
  set values [split $values ,]
  if {$template eq "scalar" && [llength $values] == 1} {
    return [lindex $values 0]
  }
  if {![dict exists $::templates $template]} {
    return "-"
  }
  set indexes [dict get $::templates $template]
  if {[llength $indexes] != [llength $values] || [llength $indexes] < 2} {
    return "-"
  }
  set i 0
  while {$i < [llength $indexes] - 2 && $slew > [lindex $indexes [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $indexes $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc insertion_figures {slew} {
  set figures {}
  foreach clock {clk pclk} {
    if {$::side eq "flat"} {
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
      continue
    }
    set pattern [string map [list @ $clock] {pin\("@"\) \{(.*?)\n    \}}]
    if {![regexp $pattern $::model_text -> pin]} {
      fail "no pin $clock in the model"
      continue
    }
    foreach delay {min max} {
      foreach edge {rise fall} {
        set pattern [string map [list @delay $delay @edge $edge] {timing_type : @delay_clock_tree_path;.*?cell_@edge\((\w+)\) \{\s*values\("([^"]+)"\)}]
        set value "-"
        if {[regexp $pattern $pin -> template values]} {
          set value [table_value $template $values $slew]
        }
        if {$value ne "-"} {
          set value [format %.4f [expr {$value * $::derate($delay)}]]
        }
        dict set figures "$clock $edge insertion $delay" $value
      }
    }
  }
  return $figures
}

# TABLE POINTS
# Every input, the clocks included, takes each slew in turn and every output
# each load. The flat side times one load a session, because once the timer
# has reduced a net's parasitics, a later set_load on its port is not seen in
# full (in OpenSTA 3.1.0 a load of 10 fF set after 60 fF gave exactly the
# 60 fF figures). Slews may change within a session, and the model, which
# has no parasitics, takes every load in one.
if {$side eq "flat"} {
  set loads [list $::env(CHECK_LOAD)]
  set table [open [flat_table $::env(CHECK_LOAD)] w]
} else {
  set table [open $work/model.tsv w]
}
set count 0
foreach load $loads {
  set_load $load [all_outputs]
  foreach slew $slews {
    set_input_transition $slew [all_inputs]
    set insertion [insertion_figures $slew]
    set point [point_name $slew $load]
    set figures $insertion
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
    dict for {key value} $figures {
      puts $table "$point\t$key\t$value"
    }
    incr count [dict size $figures]
    foreach clock {clk pclk} {
      puts [format "$corner, %s: %s insertion %s to %s ns" $point $clock [dict get $figures "$clock rise insertion min"] \
        [dict get $figures "$clock rise insertion max"]]
    }
  }
}
close $table
puts "$side: $count figures at [expr {[llength $slews] * [llength $loads]}] points"
if {$side eq "flat"} {
  finish
}

# COMPARISON
# Each point's worst difference is given apart for the inputs' setup and hold
# arcs, the clock-to-output arcs and the clock tree arcs.
proc read_figures {path} {
  set figures {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      fail "$path: unreadable line: $line"
      continue
    }
    lassign $fields point key value
    dict set figures $point $key $value
  }
  close $handle
  return $figures
}
set flat {}
foreach load $loads {
  set flat [dict merge $flat [read_figures [flat_table $load]]]
}
set model [read_figures $work/model.tsv]
set outputs {}
foreach port $data_outputs {
  dict set outputs $port 1
}
set total 0
set lines {}
set overall 0.0
set overall_key "-"
foreach load $loads {
  foreach slew $slews {
    set point [point_name $slew $load]
    if {![dict exists $flat $point]} {
      fail "$point: no flat figures"
      continue
    }
    set flat_figures [dict get $flat $point]
    set model_figures [dict get $model $point]
    if {[dict size $flat_figures] != [dict size $model_figures]} {
      fail "$point: the flat side has [dict size $flat_figures] figures, the model [dict size $model_figures]"
    }
    set compared 0
    foreach class {inputs outputs clocks} {
      set worst($class) 0.0
      set worst_key($class) "-"
    }
    dict for {key value} $model_figures {
      if {![dict exists $flat_figures $key]} {
        fail "$point, $key: not in the flat figures"
        continue
      }
      set flat_value [dict get $flat_figures $key]
      if {$flat_value eq "-" && $value eq "-"} {
        continue
      }
      if {$flat_value eq "-" || $value eq "-"} {
        fail "$point, $key: flat $flat_value, model $value"
        continue
      }
      incr compared
      set port [lindex $key 0]
      set class [expr {[string match "* insertion *" $key] ? "clocks" : [dict exists $outputs $port] ? "outputs" : "inputs"}]
      set difference [expr {$value - $flat_value}]
      if {abs($difference) > abs($overall)} {
        set overall $difference
        set overall_key "$point, $key"
      }
      if {abs($difference) > abs($worst($class))} {
        set worst($class) $difference
        set worst_key($class) $key
      }
      if {abs($difference) > $tolerance} {
        fail [format "%s, %s: model %.3f ns, flat %.3f ns, off by %+.3f ns" $point $key $value $flat_value $difference]
      }
    }
    if {$compared == 0} {
      fail "$point: no figure compared"
    }
    incr total $compared
    set line [format "%-14s %5d" $point $compared]
    foreach class {inputs outputs clocks} {
      append line [format "  %+.4f %-24s" $worst($class) $worst_key($class)]
    }
    lappend lines $line
  }
}
puts "$corner: point           figures  worst of inputs                  worst of outputs                 worst of clock tree"
foreach line $lines {
  puts "$corner: $line"
}
puts [format "$corner: %d figures compared at %d points, worst difference %+.4f ns (%s)" $total [llength $lines] $overall $overall_key]
finish
