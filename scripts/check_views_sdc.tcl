set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set work $::env(CHECK_WORK)
set sdc [expr {$side eq "source" ? $::env(CHECK_SOURCE_SDC) : $::env(CHECK_VIEW_SDC)}]
foreach path [concat $::env(CHECK_LIBERTY) $::env(CHECK_NETLIST) $sdc] {
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL $path is missing"
    exit 1
  }
}

# DESIGN AND CONSTRAINTS
# The source is read as sign-off reads it, behind the clock tree.
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $work/$mode.$side.sdc

# Reference pins follow the registers' arrivals, which differ between the
# timers, so they are compared apart: each must be a register's clock pin.
set handle [open $work/$mode.$side.sdc]
set text [read $handle]
close $handle
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
regsub -all {\-reference_pin \[get_pins \{[^\}]+\}\] } $text {} plain
set handle [open $work/$mode.$side.plain.sdc w]
puts -nonewline $handle $plain
close $handle
set faults 0
if {$side eq "view"} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {![dict exists $clock_pins $name]} {
      puts "FAIL reference pin $name is no register clock pin"
      incr faults
    }
  }

  # COMPARISON
  set source_handle [open $work/$mode.source.plain.sdc]
  set source_lines [split [read $source_handle] \n]
  close $source_handle
  set view_lines [split $plain \n]
  set missing {}
  foreach line $source_lines {
    if {$line ni $view_lines} {
      lappend missing $line
    }
  }
  set extra {}
  foreach line $view_lines {
    if {$line ni $source_lines} {
      lappend extra $line
    }
  }
  foreach line [lrange $missing 0 9] {
    puts "FAIL only in [file tail $::env(CHECK_SOURCE_SDC)]: $line"
  }
  foreach line [lrange $extra 0 9] {
    puts "FAIL only in [file tail $sdc]: $line"
  }
  incr faults [expr {[llength $missing] + [llength $extra]}]
  if {[llength $source_lines] < 20} {
    puts "FAIL [file tail $::env(CHECK_SOURCE_SDC)] gave only [llength $source_lines] lines"
    incr faults
  }
  puts "check_views_sdc: $mode: [llength $view_lines] lines compared, [llength $references] reference pins"
}
if {$faults > 0} {
  puts "check_views_sdc: $mode $side: $faults faults"
  exit 1
}
puts "check_views_sdc: $mode $side: passed"
