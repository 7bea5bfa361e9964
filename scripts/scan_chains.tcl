foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
set def_file $::env(SCAN_CHAINS_DEF)
read_def $def_file
source flow/settings/place.tcl

set block [ord::get_db_block]
set faults 0
# DEF escapes the brackets of instance names.
proc plain_name {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}

# CELL KINDS
# Buffers, delay cells and inverters pass the scan data on, and so does a
# latch, which is then a lockup latch. Any other cell breaks the chain.
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc cell_kind {master} {
  set name [$master getName]
  if {[dict exists $::cell_kinds $name]} {
    return [dict get $::cell_kinds $name]
  }
  set inputs [signal_pins $master INPUT]
  set outputs [signal_pins $master OUTPUT]
  set kind [list other "" ""]
  if {"D" in $inputs && ("GATE" in $inputs || "GATE_N" in $inputs) && "CLK" ni $inputs} {
    set kind [list latch D [lindex $outputs 0]]
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set kind [list [expr {[string match *inv* $name] ? "inverter" : "buffer"}] [lindex $inputs 0] [lindex $outputs 0]]
  }
  dict set ::cell_kinds $name $kind
  return $kind
}
set cell_kinds {}

# SCAN PATH
# Everything that a net reaches through buffers, inverters and latches and
# that takes scan data: scan inputs of registers and scan output ports. Each is
# returned with the inversions and latches on its way.
proc scan_sinks {net inversions latches depth} {
  if {$depth > 32} {
    error "scan path through [$net getName] is over 32 cells deep"
  }
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend sinks [list port [$bterm getName] $inversions $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend sinks [list register $inst $inversions $latches]
      continue
    }
    lassign [cell_kind [$inst getMaster]] kind input output
    if {$kind eq "other" || $pin ne $input} continue
    set next [[$inst findITerm $output] getNet]
    if {$next eq "NULL"} continue
    set more_inversions [expr {$inversions + ($kind eq "inverter")}]
    set more_latches [expr {$kind eq "latch" ? [concat $latches [list $inst]] : $latches}]
    lappend sinks {*}[scan_sinks $next $more_inversions $more_latches [expr {$depth + 1}]]
  }
  return $sinks
}

# CLOCK DOMAIN
# The clock port behind a pin, through clock gates, buffers and inverters,
# with an odd count of inversions marked as the falling edge.
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$inversions % 2 ? "$port falling" : $port}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [$driver getMaster]
    lassign [cell_kind $master] kind input output
    if {[$master findMTerm GCLK] ne "NULL"} {
      set input CLK
    } elseif {$kind ni {buffer inverter}} {
      return "none"
    }
    incr inversions [expr {$kind eq "inverter"}]
    set net [[$driver findITerm $input] getNet]
  }
  return "none"
}

proc latch_clock {latch} {
  foreach pin {GATE GATE_N} {
    set term [$latch findITerm $pin]
    if {$term ne "NULL"} {
      return [clock_of $term]
    }
  }
  return "none"
}

# CHAINS
# Each chain is followed from its scan input, one register at a time, to
# its scan output. A register's successor is the one scan sink of its Q.
set chain_count [expr {$apb_chain + 1}]
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port "$scan_in_port\[$chain\]"
  set out_port "$scan_out_port\[$chain\]"
  set registers {}
  set order {}
  set clocks {}
  set lockup_latches {}
  set inverting_hops 0
  set parity 0
  set end ""
  set out_parity 0
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain: $in_port is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set from $in_port
  while 1 {
    set sinks [scan_sinks $net 0 {} 0]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [plain_name [[lindex $sink 1] getName]]} }]
      fail "chain $chain: $from feeds [llength $sinks] scan inputs ([join [lrange $names 0 3] {, }])"
      break
    }
    lassign [lindex $sinks 0] kind sink path_inversions path_latches
    if {$path_inversions % 2} {
      incr inverting_hops
      set parity [expr {!$parity}]
    }
    foreach latch $path_latches {
      lappend lockup_latches [plain_name [$latch getName]]
      lappend order [list latch [plain_name [$latch getName]] $parity]
      set latch_domain [latch_clock $latch]
      if {[lindex $clocks end] ne $latch_domain} {
        lappend clocks $latch_domain
      }
    }
    if {$kind eq "port"} {
      set end $sink
      set out_parity $parity
      break
    }
    set name [plain_name [$sink getName]]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain: $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    set domain [clock_of [$sink findITerm CLK]]
    if {[llength $clocks] && [lindex $clocks end] ne $domain} {
      if {![llength $path_latches]} {
        fail "chain $chain: $name on $domain follows a register on [lindex $clocks end] with no lockup latch"
      }
    }
    if {[lindex $clocks end] ne $domain} {
      lappend clocks $domain
    }
    if {$domain eq "none"} {
      fail "chain $chain: no clock port found behind $name"
    }
    lappend registers $name
    lappend order [list register $name $parity]
    set from $name
    set net [[$sink findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $name drives nothing"
      break
    }
  }
  if {$end ne $out_port} {
    fail "chain $chain ends at '$end', not $out_port"
  }
  if {![llength $registers]} {
    fail "chain $chain has no registers"
  }
  lappend chains [dict create chain $chain in $in_port out $end clocks $clocks registers $registers order $order \
    latches $lockup_latches inverting_hops $inverting_hops out_parity $out_parity]
}

# Every scan register is on a chain.
set scan_registers 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  incr scan_registers
  set name [plain_name [$inst getName]]
  if {![dict exists $on_chain $name]} {
    lappend off_chain $name
  }
}
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan registers are on no chain, among them [join [lrange [lsort $off_chain] 0 2] {, }]"
}

# TABLE
set lengths [lmap entry $chains { llength [dict get $entry registers] }]
set summary {}
lappend summary [format "%5s  %-12s  %-13s  %-5s  %6s  %14s  %14s" chain scan_in scan_out clock length "lockup latches" "inverting hops"]
foreach entry $chains {
  lappend summary [format "%5d  %-12s  %-13s  %-5s  %6d  %14d  %14d" [dict get $entry chain] [dict get $entry in] \
    [dict get $entry out] [join [dict get $entry clocks] +] [llength [dict get $entry registers]] \
    [llength [dict get $entry latches]] [dict get $entry inverting_hops]]
}
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  lappend summary "" [format "%d chains, %d registers of %d scan registers; longest %d, shortest %d (%.2f to 1)" \
    [llength $chains] [dict size $on_chain] $scan_registers $longest $shortest [expr {double($longest) / $shortest}]]
}
puts [join $summary \n]
if {$faults} {
  puts "scan chains: $faults faults, no table written"
  exit 1
}

set out [open $::env(SCAN_CHAINS_OUT) w]
puts $out "Scan chains of $::env(FLOW_TOP), read from $def_file by scripts/scan_chains.tcl"
puts $out ""
puts $out [join $summary \n]
puts $out ""
puts $out "Position 1 is loaded from scan_in, and the register at the last position drives scan_out.\
  A register marked inverted holds the complement of the bit shifted in."
foreach entry $chains {
  puts $out ""
  set polarity [expr {[dict get $entry out_parity] ? ", scan_out inverted" : ""}]
  puts $out "chain [dict get $entry chain]: [dict get $entry in] to [dict get $entry out],\
    [join [dict get $entry clocks] +], [llength [dict get $entry registers]] registers$polarity"
  set position 0
  foreach element [dict get $entry order] {
    lassign $element kind name parity
    set mark [expr {$parity ? " (inverted)" : ""}]
    if {$kind eq "latch"} {
      puts $out "       $name (lockup latch)$mark"
    } else {
      puts $out [format "%5d  %s%s" [incr position] $name $mark]
    }
  }
}
close $out
puts "scan chains: written to $::env(SCAN_CHAINS_OUT)"
