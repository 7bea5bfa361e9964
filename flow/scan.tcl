# SCAN REPLACEMENT
# Every register becomes its scan twin with SCE on the scan enable. The
# twins have more pins, so each is a new instance under the old name. Clock
# gates that synthesis added have their test enable tied off, and take the
# scan enable too.
proc swap_scan_registers {} {
  global block scan_twins scan_enable_port clock_gate_master
  set db [ord::get_db]
  set enable [[$block findBTerm $scan_enable_port] getNet]

  set swapped 0
  foreach old [$block getInsts] {
    set master [[$old getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$old getName]
    set new [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] ${name}__scan]
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$new findITerm $pin] connect $net
    }
    odb::dbInst_destroy $old
    $new rename $name
    [$new findITerm SCE] connect $enable
    incr swapped
  }

  set rewired 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_master} continue
    set test [$gate findITerm SCE]
    set net [$test getNet]
    if {$net eq $enable} continue
    $test disconnect
    $test connect $enable
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $tie
    }
    incr rewired
  }

  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL" && [$master getName] ne $clock_gate_master} {
      incr plain
      puts "Scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "Scan: $swapped registers replaced, $rewired clock gates on $scan_enable_port, $plain left without scan"
  if {$plain} {
    error "Scan: $plain registers have no scan twin"
  }
}

# SCAN STITCHING
# Core registers are cut into vertical bands of equal count, one chain a
# band. Each chain runs down the west half of its band and back up the east
# half, so that it starts and ends near the scan pins on the north edge. The
# APB registers form the last chain. No chain ends on the first stage of a
# synchronizer, whose output must feed only the second stage.
proc stitch_scan_chains {} {
  global block core_clock core_chains apb_clock apb_chain scan_in_port scan_out_port chain_end_barred

  set core [scan_registers $core_clock]
  set apb [scan_registers $apb_clock]
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_count
    }
  }
  if {[llength $core] + [llength $apb] != $scan_count} {
    error "Scan: $scan_count scan registers, of which [llength $core] on $core_clock and [llength $apb] on $apb_clock"
  }

  set chains {}
  set core_places [lsort -real -index 1 [lmap name $core { concat $name [place_of $name] }]]
  set total [llength $core_places]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains $chain [serpentine [lrange $core_places $first $last]]
  }
  lappend chains $apb_chain [serpentine [lsort -real -index 1 [lmap name $apb { concat $name [place_of $name] }]]]

  foreach {chain names} $chains {
    set names [move_barred_end $names]
    set previous [scan_port_net "$scan_in_port\[$chain\]"]
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    set out [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    puts "Scan: chain $chain has [llength $names] registers, from [lindex $names 0] to [lindex $names end]"
  }
}

proc scan_registers {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[[[$::block findInst [get_full_name $cell]] getMaster] findMTerm SCD] ne "NULL"} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

proc place_of {name} {
  lassign [[$::block findInst $name] getLocation] x y
  return [list $x $y]
}

# West half north to south, then east half south to north.
proc serpentine {places} {
  set half [expr {[llength $places] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $places 0 $half-1]]
  set east [lsort -real -increasing -index 2 [lrange $places $half end]]
  return [lmap place [concat $west $east] { lindex $place 0 }]
}

proc move_barred_end {names} {
  set end [expr {[llength $names] - 1}]
  while {$end > 0 && [string match $::chain_end_barred [lindex $names $end]]} {
    incr end -1
  }
  if {$end == [llength $names] - 1} {
    return $names
  }
  set last [lindex $names $end]
  return [concat [lreplace $names $end $end] [list $last]]
}

proc scan_port_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN ENABLE TREE
# After the first placement, the test enables get a buffer tree by location
# (flow/nets.tcl), up to a buffer beside the pin. Repair would rebuild the
# tree's nets into long chains, and in capture, where scan_en is timed, it
# stacked inverters and a hold buffer on the pin's net, so every net of the
# tree and the pin's own are dont_touch. The buffers are too: the clock tree
# stage's repairs made leaves sg13g2_buf_1, which gave 1.36 ns of slew at
# the slow corner on global routes.
proc build_scan_enable_tree {root} {
  global scan_enable_fanout scan_enable_leaf_span scan_enable_buffers scan_enable_port_buffer
  lassign [build_buffer_tree $root scan_enable port $scan_enable_fanout $scan_enable_leaf_span $scan_enable_buffers \
    $scan_enable_port_buffer 1] total levels
  puts "Scan: enable tree of $total buffers in $levels levels and a port buffer"
}

# Takes the tree out again and returns the port's net, with every test
# enable back on it.
proc remove_scan_enable_tree {} {
  global block scan_enable_port
  set root [[$block findBTerm $scan_enable_port] getNet]
  remove_fanout_trees $root
  return $root
}
