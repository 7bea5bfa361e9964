package require json

foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set libs [expr {[info exists ::env(FLOW_[string toupper $corner]_LIBS)] ? $::env(FLOW_[string toupper $corner]_LIBS) : ""}]
  if {![llength $libs]} {
    puts "FAIL no Liberty for the $corner corner"
    exit 1
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(PATHS_DEF)
source flow/settings/place.tcl
set out $::env(PATHS_OUT)
file mkdir $out

# PARASITICS
# Extracted from the routed wires with the kit's rules, one set for both
# corners. The SPEF is read again after the constraints, because a port load
# set after the parasitics is timed without them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $out/final.spef
read_spef $out/final.spef

# CONSTRAINTS
# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints find themselves once this is set.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# PATHS
# The worst path from each input port and to each output port, for setup and
# hold at both corners; the slack is the margin left on our side of the port
# budget.
set input_ports [get_ports -filter "direction == input" $port_register_ports]
set output_ports [get_ports -filter "direction == output" $port_register_ports]
set inputs [lsort -dictionary [lmap port $input_ports { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port $output_ports { get_full_name $port }]]
set faults 0
if {![llength $inputs] || ![llength $outputs]} {
  puts "FAIL ports matching $port_register_ports: [llength $inputs] inputs, [llength $outputs] outputs"
  exit 1
}

set checks {max setup min hold}
set margins {}
foreach corner $corners {
  foreach {delay check} $checks {
    foreach {side ports} [list from $input_ports to $output_ports] {
      set file $out/${corner}_${check}_$side.json
      report_checks -$side $ports -path_delay $delay -scenes $corner \
        -group_path_count 1000 -endpoint_path_count 1 -digits 3 -format json > $file
      set channel [open $file]
      set text [read $channel]
      close $channel
      # The timer's warnings land in the file ahead of the paths.
      set text [string range $text [string first "\{" $text] end]
      if {[catch {dict get [json::json2dict $text] checks} paths]} {
        puts "FAIL $file holds no paths that can be read"
        incr faults
        continue
      }
      foreach path $paths {
        set start [dict get $path startpoint]
        set end [dict get $path endpoint]
        set port [expr {$side eq "from" ? $start : $end}]
        regsub {/[^/]+$} [expr {$side eq "from" ? $end : $start}] "" register
        set slack [expr {[dict get $path slack] * 1e9}]
        if {[dict exists $margins $port $corner $check]} {
          set slack [expr {min($slack, [lindex [dict get $margins $port $corner $check] 0])}]
        }
        dict set margins $port $corner $check [list $slack $register]
      }
    }
  }
}

# REPORT
set report [open $out/fe_paths.rpt w]
set heading [format "%-18s %-38s" port register]
foreach corner $corners {
  foreach {delay check} $checks {
    append heading [format " %11s" "$corner $check"]
  }
}
puts $report $heading
set worst {}
foreach port [concat $inputs $outputs] {
  set line [format "%-18s" $port]
  set register ""
  set values ""
  foreach corner $corners {
    foreach {delay check} $checks {
      if {![dict exists $margins $port $corner $check]} {
        append values [format " %11s" missing]
        puts "FAIL no $check path for $port at the $corner corner"
        incr faults
        continue
      }
      lassign [dict get $margins $port $corner $check] slack register
      append values [format " %+11.3f" $slack]
      if {$slack < 0} {
        puts [format "FAIL %s misses %s at the %s corner by %.3f ns" $port $check $corner [expr {-$slack}]]
        incr faults
      }
      if {![dict exists $worst $corner $check] || $slack < [lindex [dict get $worst $corner $check] 0]} {
        dict set worst $corner $check [list $slack $port]
      }
    }
  }
  puts $report [format "%s %-38s%s" $line $register $values]
}
close $report

set channel [open $out/fe_paths.rpt]
puts -nonewline [read $channel]
close $channel
dict for {corner found} $worst {
  dict for {check value} $found {
    lassign $value slack port
    puts [format "fe_paths: %s %s margin %+.3f ns, worst at %s" $corner $check $slack $port]
  }
}
if {$faults} {
  puts "fe_paths: $faults faults in $::env(PATHS_DEF)"
  exit 1
}
puts "fe_paths: [llength $inputs] input and [llength $outputs] output paths met at [llength $corners] corners in $::env(PATHS_DEF)"
