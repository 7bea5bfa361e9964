set corner $::env(SCAN_ENABLE_CORNER)
set def $::env(SCAN_ENABLE_DEF)
set sdc $::env(SCAN_ENABLE_SDC)
set out $::env(SCAN_ENABLE_OUT)
set rc_scale $::env(SCAN_ENABLE_RC_SCALE)
set lefs [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)]
set libs_name FLOW_[string toupper $corner]_LIBS
set libs [expr {[info exists ::env($libs_name)] ? $::env($libs_name) : ""}]
file mkdir $out

set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

proc stop_on_faults {} {
  if {$::faults} {
    puts "scan_enable: $::faults faults at the $::corner corner in $::def"
    exit 1
  }
}

# INPUTS
if {![llength $libs]} {
  fail "no Liberty for the $corner corner"
}
if {![string is double -strict $rc_scale] || $rc_scale <= 0} {
  fail "capacitance scale '$rc_scale' is no positive number"
}
foreach file [concat $def $sdc $lefs $libs $::env(FLOW_RCX_RULES)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing"
  }
}
stop_on_faults

foreach lef $lefs {
  read_lef $lef
}
read_def $def
foreach lib $libs {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
source flow/settings/floorplan.tcl
set block [ord::get_db_block]

# PARASITICS
# One extraction with the kit's rules, whose capacitance is scaled for the
# corner in the SPEF's unit, as sign-off reads its corners. The SPEF is read
# before the constraints, whose port budgets count from the registers' mean
# clock arrival, and again after them, because a port load set after the
# parasitics is timed without them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
set nominal $out/nominal_$corner.spef
set spef $out/$corner.spef
write_spef $nominal
set source [open $nominal]
set target [open $spef w]
while {[gets $source line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    puts $target "*C_UNIT $rc_scale PF"
    break
  }
  puts $target $line
}
if {[eof $source]} {
  fail "no *C_UNIT 1 PF line in $nominal"
}
fcopy $source $target
close $source
close $target
file delete $nominal
stop_on_faults

read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# TEST ENABLES OF THE NETLIST
set scan_registers 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} continue
  if {[$master getName] eq $clock_gate_master} {
    incr clock_gates
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    incr scan_registers
  } else {
    fail "[$inst getName] ([$master getName]) has a test enable but is no scan register or clock gate"
  }
}
set expected [expr {$scan_registers + $clock_gates}]

# FANOUT TREE
# Levels count from the port, and each holds the buffers that the level
# above drives. The flow names its buffers from the leaves instead.
proc repeater_output {master} {
  if {[llength [$master getMTerms]] > 5 || [$master findMTerm A] eq "NULL"} {
    return ""
  }
  foreach pin {X Y} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on the $scan_enable_port port"
  stop_on_faults
}
set nets [list [$port getNet]]
set level 0
set fanouts {}
set masters {}
set tree_sinks {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      set output [repeater_output $master]
      if {[[$term getMTerm] getName] eq "SCE"} {
        dict incr tree_sinks $level
      } elseif {$output ne ""} {
        dict lappend masters [expr {$level + 1}] [$master getName]
        set driven [[$inst findITerm $output] getNet]
        if {$driven eq "NULL"} {
          fail "[$inst getName] on the scan enable drives no net"
        } else {
          lappend next $driven
        }
      } else {
        fail "scan enable reaches [$inst getName]/[[$term getMTerm] getName]"
      }
    }
    dict lappend fanouts $level $loads
  }
  set nets $next
  incr level
}

# ENDPOINT REPORTS
# Every path from the port, one for each endpoint and path group, in the
# timer's endpoint format. A pin can end paths of two groups (the budget
# against clk also reaches pclk's registers, under the crossing bound), so
# its slack is the least of them. A line of another shape fails the check.
set path_count [expr {4 * $expected + 1000}]
proc read_endpoints {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set unparsed 0
  foreach line $lines {
    if {[regexp {^(\S+/(\S+)) \((\S+)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin pin_name cell required arrival slack]
        && [string is double -strict $required] && [string is double -strict $arrival] && [string is double -strict $slack]} {
      if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
        dict set found $pin [list $slack $cell $pin_name]
      }
    } elseif {[regexp {^\s*$|^-+$|^(max_delay/setup|min_delay/hold) group \S.*$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} {
    } elseif {[regexp {^No paths found\.$|^\[WARNING } $line]} {
      puts "scan_enable: $file: $line"
    } elseif {[incr unparsed] <= 3} {
      puts "scan_enable: unparsed: $line"
    }
  }
  if {$unparsed} {
    fail "$unparsed lines of $file cannot be read"
  }
  return $found
}

set checks {max setup min hold}
set endpoints {}
foreach {delay check} $checks {
  set file $out/${corner}_${check}_endpoints.rpt
  report_checks -from [get_ports $scan_enable_port] -path_delay $delay -format end \
    -group_path_count $path_count -endpoint_path_count 1 -digits 3 > $file
  dict set endpoints $check [read_endpoints $file]
}

# SLACK SUMMARY
set report [open $out/${corner}.rpt w]
proc say {text} {
  puts $::report $text
  puts "scan_enable: $text"
}
say "$corner corner, $def, $sdc, capacitance x $rc_scale"
say "netlist: $scan_registers scan registers and $clock_gates clock gates"
set worst {}
foreach {delay check} $checks {
  set se 0
  set te 0
  set least ""
  set most ""
  set misses 0
  dict for {pin value} [dict get $endpoints $check] {
    lassign $value slack cell pin_name
    if {$pin_name ne "SCE"} {
      fail "scan enable ends at $pin ($cell) for $check"
      continue
    }
    if {$cell eq $clock_gate_master} {
      incr te
    } else {
      incr se
    }
    if {$least eq "" || $slack < [lindex $least 0]} {
      set least [list $slack $pin]
    }
    if {$most eq "" || $slack > [lindex $most 0]} {
      set most [list $slack $pin]
    }
    if {$slack < 0} {
      incr misses
    }
  }
  if {$misses} {
    fail [format "%d test enables miss %s at the %s corner, the worst by %.3f ns at %s" \
      $misses $check $corner [expr {-[lindex $least 0]}] [lindex $least 1]]
  }
  if {$se != $scan_registers || $te != $clock_gates} {
    fail "$check timed at $se of $scan_registers scan enables and $te of $clock_gates clock gate test enables"
  }
  if {$least eq ""} {
    fail "no $check path from $scan_enable_port at the $corner corner"
    continue
  }
  dict set worst $check $least
  say [format "%s: %d SE pins and %d TE pins, slack %+.3f to %+.3f ns, worst at %s" \
    $check $se $te [lindex $least 0] [lindex $most 0] [lindex $least 1]]
}

# ARRIVALS
# Each test enable's arrival after the port's own, which is where the budget
# stands. The modelled tester driver's delay into the port's load is included.
set port_pin [get_ports $scan_enable_port]
set port_late [get_property $port_pin arrival_max_rise]
set port_early [get_property $port_pin arrival_min_rise]
set late_values {}
set early_values {}
set unreached 0
foreach pin [get_pins -hierarchical */SCE] {
  set values [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    get_property $pin $property
  }]
  set timed [lmap value [concat $values $port_late $port_early] {
    expr {[string is double -strict $value] && abs($value) < 1e6}
  }]
  if {0 in $timed} {
    incr unreached
    continue
  }
  lassign $values late_rise late_fall early_rise early_fall
  lappend late_values [list [expr {max($late_rise, $late_fall) - $port_late}] [get_full_name $pin]]
  lappend early_values [list [expr {min($early_rise, $early_fall) - $port_early}] [get_full_name $pin]]
}
if {$unreached || [llength $late_values] != $expected} {
  fail "[llength $late_values] of $expected test enables have an arrival from $scan_enable_port"
}
if {[llength $late_values]} {
  set late_values [lsort -real -index 0 $late_values]
  set early_values [lsort -real -index 0 $early_values]
  lassign [lindex $late_values end] latest latest_pin
  lassign [lindex $late_values 0] first_late
  lassign [lindex $early_values 0] earliest earliest_pin
  lassign [lindex $early_values end] last_early
  say [format "arrival after the port: late %.3f to %.3f ns (spread %.3f), early %.3f to %.3f ns (spread %.3f)" \
    $first_late $latest [expr {$latest - $first_late}] $earliest $last_early [expr {$last_early - $earliest}]]
  say "latest at $latest_pin, earliest at $earliest_pin"
  say [format "port %s: slew %.3f ns" $scan_enable_port [get_property $port_pin slew_max]]
}

# TREE REPORT
say "port $scan_enable_port drives [join [lsort -unique [dict get $fanouts 0]] {, }]"
for {set depth 1} {$depth < $level} {incr depth} {
  if {![dict exists $masters $depth]} continue
  set cells {}
  foreach name [dict get $masters $depth] {
    dict incr cells $name
  }
  set types [join [lmap {name count} [lsort -stride 2 $cells] { string cat "$count $name" }] {, }]
  set loads [dict get $fanouts $depth]
  say [format "level %d: %d buffers (%s), fanout %d to %d" $depth [llength [dict get $masters $depth]] $types \
    [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}
set sinks 0
dict for {depth count} $tree_sinks {
  say "$count test enables below level $depth"
  incr sinks $count
}
if {$sinks != $expected} {
  fail "the tree reaches $sinks of $expected test enables"
}

# WORST PATHS
# The worst path of each path group in full; the least of them is kept, and
# must agree with the endpoint report.
foreach {delay check} $checks {
  set file $out/${corner}_${check}_groups.rpt
  report_checks -from [get_ports $scan_enable_port] -path_delay $delay -format full_clock_expanded \
    -fields {fanout capacitance slew} -group_path_count 1 -endpoint_path_count 1 -digits 3 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set best ""
  set starts [regexp -all -inline -indices -line {^Startpoint: } $text]
  lappend starts [list [string length $text] 0]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set path [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
    if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $path -> slack]} {
      fail "no slack in path [expr {$index + 1}] of $file"
      continue
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack $path]
    }
  }
  if {$best eq ""} {
    fail "no $check path can be read from $file"
    continue
  }
  lassign $best slack path
  set channel [open $out/${corner}_${check}.rpt w]
  puts -nonewline $channel $path
  close $channel
  if {[dict exists $worst $check] && abs($slack - [lindex [dict get $worst $check] 0]) > 0.0015} {
    fail [format "worst %s path of %+.3f ns, but %+.3f ns in the endpoint report" $check $slack [lindex [dict get $worst $check] 0]]
  }
  say [format "worst %s path %+.3f ns, in %s" $check $slack $out/${corner}_${check}.rpt]
}
close $report

stop_on_faults
puts "scan_enable: $corner corner passes, $expected test enables timed from $scan_enable_port in $def"
