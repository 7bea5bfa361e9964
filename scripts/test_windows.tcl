# Test-pin windows: when each test-mode input may change, and when each
# output changes, counted from the rising edge at the clk or pclk pin itself
# rather than from the registers' mean clock arrival that the constraints'
# port budgets use. One session for one mode at one corner, on the hand-off
# views (netlist and the corner's SPEF).
#
# The mode's constraints are read with every port delay moved to its clock
# pin's edge (no reference register) and set to 0. An input's setup slack is
# then the latest time after the edge at which it may change, and its hold
# slack, negated, the earliest. An output's latest and earliest data arrival
# are the times after the edge at which it may still change. One line a port
# and clock goes to WIN_OUT/MODE_CORNER.tsv; the mean arrivals, which the
# constraints count from, go with them.
set corner $::env(WIN_CORNER)
set mode $::env(WIN_MODE)
set top $::env(WIN_TOP)
set out $::env(WIN_OUT)
set source_sdc $::env(WIN_SDC)
set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

# INPUTS
foreach path [concat $::env(WIN_LIBERTY) $::env(WIN_NETLIST) $::env(WIN_SPEF) $source_sdc] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing"
    exit 1
  }
}
set handle [open $::env(WIN_SPEF)]
set header [read $handle 2000]
close $handle
if {![regexp -line {^\*DESIGN "(\S+)"} $header -> design] || $design ne $top} {
  puts "FAIL $::env(WIN_SPEF) is not of design $top"
  exit 1
}
if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> scale] || abs($scale - $::env(WIN_RC_SCALE)) > 1e-6} {
  puts "FAIL $::env(WIN_SPEF) is not the $corner corner's extraction (capacitance unit $::env(WIN_RC_SCALE) PF)"
  exit 1
}

# CONSTRAINTS AT THE PIN EDGE
# Each budget names its clock through the mean-arrival procedure; it is replaced
# by the bare clock, whose edge stands at its pin, and every port delay by 0.
set handle [open $source_sdc]
set text [read $handle]
close $handle
set moved 0
foreach {variable clock} {core_outside clk apb_outside pclk} {
  incr moved [regsub -all -line "^(set_(input|output)_delay) \\{\\*\\}\\\$$variable " $text "\\1 -clock $clock " text]
}
set zeroed [regsub -all -line {^(set_(input|output)_delay -clock \S+ -(max|min)) [0-9.]+( |$)} $text {\1 0.0\4} text]
if {$moved == 0 || $moved != $zeroed} {
  fail "$source_sdc: $moved port delays moved to the pin edge and $zeroed set to 0"
}
if {[regexp -line {^set_(input|output)_delay (?!-clock \S+ -(max|min) 0\.0( |$)).*$} $text line]} {
  fail "$source_sdc: a port delay is left as it was: $line"
}
set pin_sdc $out/${mode}_${corner}_pin_edge.sdc
set handle [open $pin_sdc w]
puts $handle "# Written by scripts/test_windows.tcl from $source_sdc: every port delay at its clock pin's edge and 0."
puts -nonewline $handle $text
close $handle
if {$faults} {
  exit 1
}

foreach lib $::env(WIN_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(WIN_NETLIST)
link_design $top
read_spef $::env(WIN_SPEF)
set ::clock_tree_built 1
read_sdc $pin_sdc
read_spef $::env(WIN_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no summary from report_parasitic_annotation"
} elseif {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics in $::env(WIN_SPEF)"
}

# PORT DELAYS AS THE TIMER HOLDS THEM
write_sdc -no_timestamp $out/${mode}_${corner}_timer.sdc
set handle [open $out/${mode}_${corner}_timer.sdc]
set held [string map [list "\\\n" " "] [read $handle]]
close $handle
set clocks_of {}
foreach line [split $held \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {![string match "set_*put_delay *" $line]} continue
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?( -add_delay)? \[get_ports \{(\S+)\}\]$} \
        $line -> direction delay clock side add port]} {
    fail "unparsed or referenced port delay: $line"
    continue
  }
  if {abs($delay) > 1e-9} {
    fail "$port keeps a delay of $delay ns"
  }
  if {![dict exists $clocks_of $port] || $clock ni [dict get $clocks_of $port]} {
    dict lappend clocks_of $port $clock
  }
}
if {![dict size $clocks_of]} {
  fail "no port delay in $pin_sdc"
}

# MEAN ARRIVALS
# What the constraints' budgets count from, at this corner.
set means {}
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean]} {
    fail "no mean arrival for $clock"
    continue
  }
  dict set means $clock $mean
}

# WINDOWS
proc worst {from to delay direction} {
  set best ""
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$best eq "" || $slack < [lindex $best 0]} {
      set far [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set arrival [expr {[$path_end data_arrival_time] * 1e9}]
      set best [list $slack $arrival [get_full_name $far]]
    }
  }
  return $best
}

set rows {}
foreach port [lsort -dictionary [dict keys $clocks_of]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set own [dict get $clocks_of $port]
  foreach clock $own {
    # A port timed against both clocks is measured against one at a time.
    set others [lsearch -all -inline -not -exact $own $clock]
    foreach other $others {
      if {$direction eq "input"} {
        unset_input_delay -clock [get_clocks $other] $object
      } else {
        unset_output_delay -clock [get_clocks $other] $object
      }
    }
    set figures {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set found [worst $object [get_clocks $clock] $delay input]
      } else {
        set found [worst [get_clocks $clock] $object $delay output]
      }
      if {$found eq ""} {
        lappend figures - - -
        continue
      }
      lassign $found slack arrival far
      if {$direction eq "input"} {
        # Setup slack: how late the change may come; hold slack: how early.
        set time [expr {$delay eq "max" ? $slack : -$slack}]
      } else {
        set time $arrival
      }
      lappend figures [format %.4f $time] [format %.4f $slack] $far
    }
    if {[lindex $figures 0] eq "-" && [lindex $figures 3] eq "-"} {
      lset figures 2 unread
    }
    lappend rows [join [list $port $direction $clock {*}$figures] \t]
    foreach other $others {
      foreach side {-max -min} {
        if {$direction eq "input"} {
          set_input_delay 0.0 -clock [get_clocks $other] $side -add_delay $object
        } else {
          set_output_delay 0.0 -clock [get_clocks $other] $side -add_delay $object
        }
      }
    }
  }
}

set handle [open $out/${mode}_${corner}.tsv w]
puts $handle "# Written by scripts/test_windows.tcl: mode $mode, corner $corner, $::env(WIN_NETLIST), $::env(WIN_SPEF), $source_sdc"
dict for {clock mean} $means {
  puts $handle "# mean $clock [format %.4f $mean]"
}
puts $handle [join {port direction clock late_time late_slack late_far early_time early_slack early_far} \t]
foreach row $rows {
  puts $handle $row
}
puts $handle "# end of [llength $rows] lines"
close $handle
if {$faults} {
  puts "test windows: $faults faults in mode $mode at the $corner corner"
  exit 1
}
puts "test windows: mode $mode at the $corner corner, [llength $rows] port and clock lines in $out/${mode}_${corner}.tsv"
