source scripts/read_layout.tcl
set mode $::env(CHECK_MODE)
set out [open $::env(FIGURES_OUT) w]
set count $::env(FIGURES_COUNT)

# WORST SLEWS
# Every pin's worst slew at this corner against the limit that applies to it,
# clock pins and data pins apart. A clock pin is any pin of a clock network,
# from the clock's port through the trunk, the tree buffers and the clock
# gates' outputs to the registers' and SRAMs' clock pins, as the SDC's limit
# on clock paths takes it. A constant net has no transition under case
# analysis, so the pins are read a second time with every case analysis
# removed, which gives the slews of the scan_mode and scan_en trees too.
proc pin_slews {} {
  set data {}
  set clock {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew == 0.0} continue
    if {[llength [get_property $pin clocks]]} {
      lappend clock [list $slew [get_full_name $pin]]
    } else {
      lappend data [list $slew [get_full_name $pin]]
    }
  }
  return [list [lsort -real -decreasing -index 0 $data] [lsort -real -decreasing -index 0 $clock]]
}
proc list_slews {label} {
  global out count mode corner
  lassign [pin_slews] data clock
  if {![llength $data] || ![llength $clock]} {
    error "no slew read on data or clock pins ($label)"
  }
  foreach kind {data clock} {
    set pins [set $kind]
    puts [format "release_figures: %s %s %s, worst %s slew %.3f ns at %s, %d pins with a slew" \
      $mode $corner $label $kind [lindex $pins 0 0] [lindex $pins 0 1] [llength $pins]]
    foreach item [lrange $pins 0 [expr {$count - 1}]] {
      puts $out [format "slew\t%s\t%s\t%s\t%s\t%.3f\t%s" $mode $corner $label $kind [lindex $item 0] [lindex $item 1]]
    }
  }
}
list_slews "as constrained"

# WORST SETUP PATHS
# The worst paths of every path group, the recovery checks among them,
# sorted together by slack. A path that starts at the core reset's
# synchronizer or a release register, or ends at a reset pin, is a reset
# path, also where it ends at a clock gate's enable.
proc worst_paths {delay} {
  tee -variable text -quiet [list report_checks -path_delay $delay -group_path_count $::count -sort_by_slack -format summary -digits 3]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
      lappend rows [list $slack $start $end]
    }
  }
  if {![llength $rows]} {
    error "no path read from report_checks -path_delay $delay"
  }
  return [lsort -real -increasing -index 0 $rows]
}
set reset_pins {RESET_B}
set reset_starts {u_core_reset_sync.* u_release_*}
set delay [expr {$corner eq "fast" ? "min" : "max"}]
if {$delay eq "max"} {
  set rows [worst_paths max]
  set reset_rows 0
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack start pin
    set is_reset [expr {[lindex [split $pin /] end] in $reset_pins}]
    foreach pattern $reset_starts {
      if {[string match $pattern $start]} {
        set is_reset 1
      }
    }
    incr reset_rows $is_reset
    puts $out [format "endpoint\t%s\t%s\t%s\t%+.3f\t%s" $mode $corner [expr {$is_reset ? "reset" : "data"}] $slack $pin]
  }
  puts [format "release_figures: %s %s worst %d setup paths from %+.3f ns, %d of them reset paths" \
    $mode $corner [expr {min($count, [llength $rows])}] [lindex $rows 0 0] $reset_rows]
}

# RECOVERY AND REMOVAL
# The asynchronous checks of every register's reset pin.
set reset_endpoints [get_pins -hierarchical */RESET_B]
if {![llength $reset_endpoints]} {
  error "no reset pin found"
}
# The core reset's checks start at a register of clk, the APB reset's at one
# of pclk; the APB reset's are listed apart.
set check [expr {$delay eq "max" ? "recovery" : "removal"}]
# In the test modes the reset ports drive the resets directly, bounded by a
# shift period, so only the mission mode's are read.
foreach {clock label} [expr {$mode eq "func" ? {clk "" pclk apb_} : {}}] {
  tee -variable text -quiet [list report_checks -path_delay $delay -from [get_clocks $clock] -to $reset_endpoints -format end -digits 3]
  if {![regexp -line {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> pin required arrival slack]} {
    error "no $check path from $clock read"
  }
  puts [format "release_figures: %s %s worst %s slack from %s %+.3f ns at %s" $mode $corner $check $clock $slack $pin]
  puts $out [format "%s%s\t%s\t%s\t%+.3f\t%s" $label $check $mode $corner $slack $pin]
}

# CONSTANT NETS
foreach port [get_ports *] {
  unset_case_analysis $port
}
list_slews "without case analysis"

# TIES
# Tie cells and the buffers that their nets feed, through every level of a
# buffer tree: no buffer may drive a constant.
proc buffer_output {inst {through_mux 0}} {
  set cells [expr {$through_mux ? {^sg13g2_(buf|inv|dlygate|mux2)} : {^sg13g2_(buf|inv|dlygate)}}]
  if {![regexp $cells [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set ties 0
set tie_pins 0
set tie_fanout 0
set tie_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  incr ties
  set level {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend level [$iterm getNet]
    }
  }
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        set output [buffer_output [$load getInst]]
        if {$output ne "NULL"} {
          incr tie_buffers
          lappend next $output
        }
      }
      incr tie_pins $loads
      set tie_fanout [expr {max($tie_fanout, $loads)}]
    }
    set level $next
  }
}
puts [format "release_figures: %d tie cells drive %d pins, at most %d on a net, %d buffers on tie nets" \
  $ties $tie_pins $tie_fanout $tie_buffers]
puts $out [format "ties\t%d\t%d\t%d\t%d" $ties $tie_pins $tie_fanout $tie_buffers]

# RESET TREES
# From each release register's output, and from the reset synchronizer's,
# through the scan bypass multiplexer, delay cells, buffers and inverters to
# the reset pins: stages, cells, the widest net and strings of buffers.
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_release_[^./]*|u_core_reset_sync)[./]} [$inst getName] -> unit]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set outside 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match "$unit*" [[$load getInst] getName]]} {
        set outside 1
      }
    }
    if {$outside} {
      dict lappend roots $unit $net
    }
  }
}
if {![dict size $roots]} {
  error "no reset synchronizer or release register found"
}
# A string is a buffer with a single load that drives another such buffer,
# as repair builds them; the designed row of delay cells, the scan bypass
# multiplexer and the logic's own inverters are no part of one.
proc single_repeater {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
    return NULL
  }
  return [buffer_output $inst]
}
dict for {unit nets} $roots {
  set stage 0
  set widest 0
  set strings 0
  set reached 0
  set buffers 0
  set level $nets
  while {[llength $level]} {
    incr stage
    set next {}
    foreach net $level {
      set loads 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        set load_inst [$load getInst]
        if {[[$load getMTerm] getName] in $reset_pins} {
          incr reached
        } elseif {[set output [buffer_output $load_inst 1]] ne "NULL"} {
          incr buffers
          lappend next $output
        }
      }
      set widest [expr {max($widest, $loads)}]
      set output [single_repeater $net]
      if {$output ne "NULL" && [single_repeater $output] ne "NULL"} {
        incr strings
        puts "release_figures: reset tree $unit: a string from [$net getName] through [$output getName]"
      }
    }
    set level $next
  }
  puts [format "release_figures: reset tree %s: %d reset pins over %d stages, %d cells, widest net %d loads, %d buffer strings" \
    $unit $reached $stage $buffers $widest $strings]
  puts $out [format "reset_tree\t%s\t%d\t%d\t%d\t%d\t%d" $unit $reached $stage $buffers $widest $strings]
}
close $out
