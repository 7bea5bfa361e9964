source scripts/read_layout.tcl
source flow/settings/cts.tcl

set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

# SINKS
# Every register and SRAM clock pin of the timing graph, counted against the
# layout's own flip-flops and SRAMs. Each is traced back through buffers,
# inverters and clock gates to its port, and every net on the way must carry
# routed wire.
set gate_master_object [[ord::get_db] findMaster $gate_master]
set layout_pins 0
set macros 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master_object} continue
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
  foreach pin {CLK A_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      incr layout_pins
    }
  }
}
set sinks [all_registers -clock_pins]
if {[llength $sinks] != $layout_pins} {
  fail "$layout_pins clock pins in the layout, but [llength $sinks] register clock pins in the timing graph"
}

set unrouted {}
proc clock_port {net} {
  if {[info exists ::port_of($net)]} {
    return $::port_of($net)
  }
  set port ""
  if {[$net getWire] eq "NULL"} {
    lappend ::unrouted [$net getName]
  }
  if {[llength [$net getBTerms]]} {
    set port [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {A CLK} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  set ::port_of($net) $port
  return $port
}

# ARRIVALS
# The latest rising edge at each sink at this corner, without the derates
# for on-chip variation, which the timing checks carry on top.
unset_timing_derate
set arrivals [dict create clk {} pclk {}]
set sram_arrivals {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "$name is not connected"
    continue
  }
  set port [clock_port $net]
  if {$port ni {clk pclk}} {
    fail "$name is clocked from '$port', not from clk or pclk"
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set arrival [get_property $pin arrival_max_rise]
  if {$clocks ne $port || ![string is double -strict $arrival] || abs($arrival) > 100} {
    fail "$name has no arrival of $port (clocks '$clocks', arrival '$arrival')"
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {$port ne $trunk_clock} {
      fail "$name is clocked by $port"
    }
    dict set sram_arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
  } else {
    dict lappend arrivals $port $arrival
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] clock nets have no routed wire, such as [lindex $unrouted 0]"
}

# FIGURES
# The mean is that of the registers alone, while insertion delay takes in
# the SRAMs too.
set means {}
foreach clock {clk pclk} {
  set values [dict get $arrivals $clock]
  if {![llength $values]} {
    fail "no register of $clock"
    continue
  }
  set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set spread [format "registers %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  if {$clock eq $trunk_clock} {
    lappend values {*}[dict values $sram_arrivals]
  }
  set insertion [tcl::mathfunc::max {*}$values]
  puts [format "clock tree: %s at the %s corner, %d sinks, insertion delay %.3f ns, %s" \
    $clock $corner [llength $values] $insertion $spread]
  if {$corner eq "slow" && $insertion > $insertion_limit} {
    fail [format "insertion delay of %s is %.3f ns at the slow corner, over %.1f ns" $clock $insertion $insertion_limit]
  }
}

# SRAM CLOCKS
# Each SRAM must arrive the designed time before the registers' mean at the
# slow corner. The fast corner's figures are there for chip integration.
if {!$macros || [dict size $sram_arrivals] != $macros} {
  fail "[dict size $sram_arrivals] of $macros SRAMs have a clock arrival"
}
set mean [expr {[dict exists $means $trunk_clock] ? [dict get $means $trunk_clock] : 0.0}]
dict for {sram arrival} $sram_arrivals {
  set early [expr {$mean - $arrival}]
  puts [format "clock tree: SRAM %s at %.3f ns, %.3f ns before the mean" $sram $arrival $early]
  if {$corner eq "slow" && abs($early - $sram_clock_early) > $sram_clock_tolerance} {
    fail [format "%s arrives %.3f ns before the registers' mean, not %.2f +- %.2f ns" $sram $early $sram_clock_early $sram_clock_tolerance]
  }
}

if {$faults} {
  puts "check_clock_tree: $faults faults at the $corner corner in $::env(CHECK_DEF)"
  exit 1
}
puts "check_clock_tree: $corner corner passes in $::env(CHECK_DEF)"
