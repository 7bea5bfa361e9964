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
# After the first placement, the test enables are split by location into
# clusters of at most scan_enable_fanout, each driven by a buffer at its
# centre, and the buffers are clustered again, level by level, up to a
# buffer beside the pin. Repair would rebuild the tree's nets into long
# chains, and in capture, where scan_en is timed, it stacked inverters and a
# hold buffer on the pin's net, so every net of the tree and the pin's own
# are marked dont_touch.
proc build_scan_enable_tree {root} {
  global block scan_enable_fanout scan_enable_buffers scan_enable_port_buffer scan_enable_port
  set db [ord::get_db]

  set nodes {}
  foreach term [$root getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend nodes [list $term $x $y]
  }

  set level 0
  set total 0
  while {[llength $nodes] > $scan_enable_fanout} {
    set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
    set groups [expr {([llength $nodes] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
    set next {}
    set index 0
    foreach cluster [split_by_location $nodes $groups] {
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      set sum_x 0
      set sum_y 0
      foreach node $cluster {
        lassign $node term x y
        $term disconnect
        $term connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      $net setDoNotTouch 1
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "Scan: enable tree level $level has $index [$master getName]"
    incr total $index
    set nodes $next
    incr level
  }
  set pin [[$block findBTerm $scan_enable_port] getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_port_buffer] scan_enable_buffer_port]
  set net [odb::dbNet_create $block scan_enable_port]
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $root
  $net setDoNotTouch 1
  $root setDoNotTouch 1
  puts "Scan: enable tree of $total buffers in $level levels and a port buffer"
}

# Halves along the longer side, in proportion to the clusters each half takes.
proc split_by_location {nodes groups} {
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set first_groups [expr {$groups / 2}]
  set count [expr {round(double([llength $nodes]) * $first_groups / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 $count-1] $first_groups] \
                 [split_by_location [lrange $sorted $count end] [expr {$groups - $first_groups}]]]
}

# Takes the tree out again and returns the net that fed its top level, with
# every test enable back on that net.
proc remove_scan_enable_tree {} {
  global block
  set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] scan_enable_buffer_*]
  set root [[[$block findInst scan_enable_buffer_port] findITerm A] getNet]
  $root setDoNotTouch 0
  set nets {}
  foreach name $buffers {
    set net [[[$block findInst $name] findITerm X] getNet]
    lappend nets $net
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![string match scan_enable_buffer_* [[$term getInst] getName]]} {
        $term disconnect
        $term connect $root
      }
    }
  }
  foreach name $buffers {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  return $root
}
