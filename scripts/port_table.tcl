set corner $::env(PORT_CORNER)
set top $::env(PORT_TOP)
set out $::env(PORT_OUT)
set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

# INPUTS
foreach path [concat $::env(PORT_LIBERTY) $::env(PORT_NETLIST) $::env(PORT_SPEF) $::env(PORT_SDC)] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing"
    exit 1
  }
}
set handle [open $::env(PORT_SPEF)]
set header [read $handle 2000]
close $handle
if {![regexp -line {^\*DESIGN "(\S+)"} $header -> design] || $design ne $top} {
  puts "FAIL $::env(PORT_SPEF) is not of design $top"
  exit 1
}
if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> scale] || abs($scale - $::env(PORT_RC_SCALE)) > 1e-6} {
  puts "FAIL $::env(PORT_SPEF) is not the $corner corner's extraction (capacitance unit $::env(PORT_RC_SCALE) PF)"
  exit 1
}

foreach lib $::env(PORT_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $top
read_spef $::env(PORT_SPEF)

# CONSTRAINTS
# The budgets count from the registers' mean arrival, which the constraints'
# procedure measures only once the tree is marked as built. The SPEF is read
# again afterwards, because the port loads set by the constraints are timed
# without parasitics until it is.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no summary from report_parasitic_annotation"
} elseif {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics in $::env(PORT_SPEF)"
}

# REFERENCE ARRIVALS
# The register each clock's budgets count from, as that procedure chose it.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set chosen [array names ::clock_arrival::chosen $name,*]
  if {[llength $chosen] != 1} {
    fail "the constraints name [llength $chosen] reference registers for $name"
    continue
  }
  set key [lindex $chosen 0]
  set reference [string range $key [string length $name,] end]
  set pin $::clock_arrival::chosen($key)
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at $reference"
    continue
  }
  set middle [expr {($early + $late) / 2}]
  dict set references $name [list $mean $reference $middle]
  puts [format "port table: %s %s registers' mean arrival %.3f ns, reference %s at %.3f ns" \
    $corner $name $mean $reference $middle]
}

# PORT CONSTRAINTS
# The constraints as the timer holds them, one port a line.
write_sdc -no_timestamp $out/$corner.sdc
set handle [open $out/$corner.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kind {}
set clock_of {}
set budget {}
set no_hold {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  switch -regexp -matchvar match -- $line {
    {^create_clock .*\[get_ports \{(\S+)\}\]$} {
      dict set kind [lindex $match 1] clock
    }
    {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} {
      dict set kind [lindex $match 2] "constant [lindex $match 1]"
    }
    {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?( -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]$} {
      lassign $match -> direction delay clock side
      set port [lindex $match end]
      dict set kind $port budget
      dict set clock_of $port $clock
      if {$side eq "max"} {
        dict set budget $port $delay
      }
    }
    {^set_max_delay (-ignore_clock_latency )?-from \[get_ports \{(\S+)\}\] (\S+)$} {
      lassign $match -> ignore port delay
      dict set kind $port max_delay
      dict set budget $port $delay
    }
    {^set_false_path -hold -from } {
      foreach {-> port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
        dict set no_hold $port 1
      }
    }
    {^set_(input|output)_delay |^set_case_analysis |^create_clock .*get_ports} {
      fail "unparsed constraint: $line"
    }
  }
}

# SLACKS
# The worst path of every path group from each input or to each output.
proc worst_path {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $side $port -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set far [expr {$direction eq "input" ? [get_property $path_end endpoint] : [get_property $path_end startpoint]}]
      set worst [list $slack [get_full_name $far]]
    }
  }
  return $worst
}

set rows {}
set objects {}
foreach object [get_ports *] {
  dict set objects [get_full_name $object] $object
}
foreach port [lsort -dictionary [dict keys $objects]] {
  set object [dict get $objects $port]
  set direction [get_property $object direction]
  if {![dict exists $kind $port]} {
    fail "$port has no constraint"
    continue
  }
  set port_kind [dict get $kind $port]
  set clock [expr {[dict exists $clock_of $port] ? [dict get $clock_of $port] : "-"}]
  set limit [expr {[dict exists $budget $port] ? [dict get $budget $port] : "-"}]
  # An input that reaches no pin inside the block has no path to time (the
  # APB address's byte bits and PENABLE), so it is listed as unread.
  set nets [get_nets -quiet $port]
  if {[llength $nets] != 1} {
    fail "$port has [llength $nets] nets of its name"
    continue
  }
  if {$direction eq "input" && ![llength [get_pins -quiet -of_objects $nets]]} {
    lappend rows [join [list $port $direction unread $clock $limit - - - -] \t]
    continue
  }
  set figures {}
  foreach delay {max min} check {setup hold} {
    if {$port_kind eq "clock" || [string match constant* $port_kind]} {
      lappend figures - -
      continue
    }
    if {$check eq "hold" && [dict exists $no_hold $port]} {
      lappend figures none -
      continue
    }
    if {$port_kind eq "budget" && $limit eq "-"} {
      fail "$port has no -max delay"
    }
    set worst [worst_path $object $direction $delay]
    if {$worst eq ""} {
      fail "$port has no $check path at the $corner corner"
      lappend figures - -
      continue
    }
    lassign $worst slack far
    if {$slack < 0} {
      fail [format "%s %s slack %.3f ns at the %s corner, to %s" $port $check $slack $corner $far]
    }
    lappend figures [format %.4f $slack] $far
  }
  lappend rows [join [list $port $direction $port_kind $clock $limit {*}$figures] \t]
}

# CLOCK PINS
# The earliest and latest register and SRAM clock pin without derates, with
# the constraints' driver at the clock port, which the clock tree arcs of the
# Liberty views leave out.
unset_timing_derate
foreach clock [all_clocks] {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  set arrivals [lsearch -all -inline -not -exact $arrivals ""]
  if {![llength $arrivals]} {
    fail "no clock pin of [get_name $clock] has an arrival"
    continue
  }
  puts [format "port table: %s %s clock pins %.3f to %.3f ns without derates, %d pins" $corner [get_name $clock] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# TABLE
set table [open $out/$corner.tsv w]
puts $table [join {port direction kind clock budget setup setup_far hold hold_far} \t]
puts $table [join $rows \n]
dict for {name reference} $references {
  puts $table [join [list "#reference" $name {*}$reference] \t]
}
puts $table [expr {$faults ? "#failed\t$faults" : "#passed\t[llength $rows]"}]
close $table

if {$faults} {
  puts "port table: $corner corner has $faults faults"
  exit 1
}
puts "port table: $corner corner passes, [llength $rows] ports in $out/$corner.tsv"
