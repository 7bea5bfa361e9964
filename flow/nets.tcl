# LOAD CLUSTERS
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

proc term_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# The input pins of a net as nodes {pins x y}. The pins of one cell stay
# together, and each pin of a macro is a node of its own.
proc load_nodes {net} {
  set groups {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set key [expr {[[$inst getMaster] isBlock] ? "[$inst getName]/[[$term getMTerm] getName]" : [$inst getName]}]
    dict lappend groups $key $term
  }
  set nodes {}
  dict for {key terms} $groups {
    lappend nodes [concat [list $terms] [term_location [lindex $terms 0]]]
  }
  return $nodes
}

proc pin_count {nodes} {
  set count 0
  foreach node $nodes {
    incr count [llength [lindex $node 0]]
  }
  return $count
}

# Half the perimeter of the box around a cluster, in microns.
proc cluster_span {cluster} {
  set xs [lmap node $cluster { lindex $node 1 }]
  set ys [lmap node $cluster { lindex $node 2 }]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# CHANNELS
# A node between two macros that face each other across a pair's channel
# lies in that channel, any other in the open core. A wire between the two
# must leave the channel by a mouth and can run a millimetre round the
# macro, so clusters that are cut apart never mix them.
proc channel_of {node} {
  global block pair_channel
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set reach [expr {2 * $pair_channel * $::dbu}]
  lassign $node terms x y
  set below ""
  set above ""
  foreach {name x1 y1 x2 y2} $::macro_boxes {
    if {$x < $x1 || $x > $x2} continue
    if {$y2 <= $y && $y - $y2 <= $reach} {
      set below $name
    }
    if {$y1 >= $y && $y1 - $y <= $reach} {
      set above $name
    }
  }
  return [expr {$below ne "" && $above ne "" ? "$below $above" : "core"}]
}

# Clusters by location of at most fanout pins and at most span microns
# across (0 for any span), with the channels apart if asked. A cluster over
# either limit is halved until it fits, so that sparse loads get clusters of
# their own.
proc clusters_within {nodes fanout span {apart 0}} {
  set parts {}
  foreach node $nodes {
    dict lappend parts [expr {$apart ? [channel_of $node] : "all"}] $node
  }
  set clusters {}
  dict for {part members} $parts {
    set groups [expr {min([llength $members], max(1, ([pin_count $members] + $fanout - 1) / $fanout))}]
    foreach cluster [split_by_location $members $groups] {
      set clusters [concat $clusters [fitted_clusters $cluster $fanout $span]]
    }
  }
  return $clusters
}

proc fitted_clusters {cluster fanout span} {
  if {[llength $cluster] <= 1 || ([pin_count $cluster] <= $fanout && ($span <= 0 || [cluster_span $cluster] <= $span))} {
    return [list $cluster]
  }
  lassign [split_by_location $cluster 2] first second
  return [concat [fitted_clusters $first $fanout $span] [fitted_clusters $second $fanout $span]]
}

proc cluster_centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach node $cluster {
    incr sum_x [lindex $node 1]
    incr sum_y [lindex $node 2]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

proc driver_location {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [term_location $term]
    }
  }
  error "Tree: [$net getName] has no driver"
}

# BUFFER TREES
# The loads of a net are split by location into clusters of at most fanout
# pins, each driven by a buffer at its centre, and the buffers are clustered
# again, level by level, until one buffer beside the net's driver takes the
# last level. Level L takes the L-th cell of buffers, counted from the
# loads, and its clusters span at most leaf_span microns times 2 to the L,
# so that each size drives about the same wire, up to the reach of the
# largest size. Levels go on while the top spans more than that reach: one
# sg13g2_buf_16 that drove the whole core gave 0.96 ns of slew at its far
# end on global routes and 0.94 ns on sign-off's parasitics. A top level
# that still lies farther from the driver than the reach gets a buffer at
# its own centre, which the root buffer drives alone. The leaves keep the
# pairs' channels apart. A load that stands alone moves up to the next
# level instead of getting a buffer of its own, and a single load left at
# the top takes no root buffer either, unless the driver is a port. The
# cells of delays stand in a row between the driver and the root buffer.
#
# Every net of the tree is dont_touch, because repair would rebuild such
# nets into long strings of buffers, and keep_cells holds the cells' sizes
# too. Connections are made before either mark, which forbids them.
proc build_buffer_tree {root prefix top fanout leaf_span buffers root_buffer {keep_cells 0} {delays {}}} {
  global block
  set db [ord::get_db]
  set nodes [load_nodes $root]
  set made {}
  set level 0
  set levels 0
  set reach [expr {$leaf_span * 2 ** [lsearch -exact $buffers [lindex $buffers end]]}]
  while {[pin_count $nodes] > $fanout || ([llength $nodes] > 1 && [cluster_span $nodes] > $reach)} {
    set master [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
    set span [expr {min($leaf_span * 2 ** $level, $reach)}]
    set clusters [clusters_within $nodes $fanout $span [expr {$level == 0}]]
    if {[llength $clusters] == [llength $nodes] && $span == $reach} {
      if {[pin_count $nodes] <= $fanout} break
      set clusters [clusters_within $nodes $fanout 0]
    }
    set next {}
    set index 0
    foreach cluster $clusters {
      if {[llength $cluster] == 1} {
        lappend next [lindex $cluster 0]
        continue
      }
      lassign [cluster_centre $cluster] x y
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      foreach node $cluster {
        foreach term [lindex $node 0] {
          $term disconnect
          $term connect $net
        }
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      $net setDoNotTouch 1
      lappend made $buffer
      lappend next [list [list [$buffer findITerm A]] $x $y]
      incr index
    }
    if {$index} {
      puts "Tree $prefix: level $level has $index [$master getName]"
      incr levels
    }
    set nodes $next
    incr level
  }

  lassign [driver_location $root] x y
  set centred 0
  set farthest 0
  foreach node $nodes {
    set farthest [expr {max($farthest, abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y))}]
  }
  if {[llength $nodes] > 1 && $farthest > $reach * $::dbu} {
    lassign [cluster_centre $nodes] centre_x centre_y
    set net [odb::dbNet_create $block ${prefix}_centre]
    foreach node $nodes {
      foreach term [lindex $node 0] {
        $term disconnect
        $term connect $net
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $root_buffer] ${prefix}_buffer_centre]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    $net setDoNotTouch 1
    lappend made $buffer
    set nodes [list [list [list [$buffer findITerm A]] $centre_x $centre_y]]
    set centred 1
  }

  set input $root
  set marked [list $root]
  set index 0
  foreach delay $delays {
    set cell [odb::dbInst_create $block [$db findMaster $delay] ${prefix}_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    set input [odb::dbNet_create $block ${prefix}_delayed_$index]
    [$cell findITerm X] connect $input
    lappend made $cell
    lappend marked $input
    incr index
  }
  set net $input
  # A centre buffer far from the driver always gets the root buffer beside
  # the driver, since a logic cell behind the port, such as scan_mode's
  # inverter, drove the centre buffer of its tree with 1.2 ns of slew.
  set buffered [expr {$centred || [pin_count $nodes] > 1 || [llength [$root getBTerms]]}]
  if {$buffered} {
    set buffer [odb::dbInst_create $block [$db findMaster $root_buffer] ${prefix}_buffer_$top]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${prefix}_$top]
    [$buffer findITerm X] connect $net
    lappend made $buffer
    lappend marked $net
  }
  foreach node $nodes {
    foreach term [lindex $node 0] {
      $term disconnect
      $term connect $net
    }
  }
  foreach net $marked {
    $net setDoNotTouch 1
  }
  if {$keep_cells} {
    foreach cell $made {
      $cell setDoNotTouch 1
    }
  }
  set count [expr {[llength $made] - $buffered - [llength $delays]}]
  puts "Tree $prefix: $count buffers in $levels levels, [llength $delays] delay cells and [expr {$buffered ? "a $root_buffer" : "no buffer"}] beside the driver of [$root getName]"
  return [list $count $levels]
}

# A tree on a net, and one on the output of every inverter or buffer
# behind its loads that drives more than fanout pins, so that the fanout
# behind an inverting stage of the logic gets a tree too. A net within the
# fanout gets the root buffer beside its driver and is held like the rest:
# left as it was, one behind the loop unit's reset inverter took a repair
# buffer in the routed repair, which made a string of single loads.
proc build_fanout_trees {root prefix top fanout leaf_span buffers root_buffer keep_cells {delays {}}} {
  set behind {}
  foreach term [$root getITerms] {
    if {![$term isInputSignal]} continue
    set output [repeater_output [$term getInst]]
    if {$output ne "" && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} {
      lappend behind [$output getNet]
    }
  }
  if {[pin_count [load_nodes $root]] > 1 || [llength $delays]} {
    build_buffer_tree $root $prefix $top $fanout $leaf_span $buffers $root_buffer $keep_cells $delays
  }
  set index 0
  foreach net $behind {
    build_fanout_trees $net ${prefix}_inverted_$index root $fanout $leaf_span $buffers $root_buffer $keep_cells
    incr index
  }
}

# Takes out the trees that build_fanout_trees put on a net and behind its
# inverters: every load goes back on its net, and the trees' cells and nets
# go.
proc remove_fanout_trees {root} {
  set cells {}
  set nets {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set output [repeater_output $inst]
      if {$output ne "" && [$inst isDoNotTouch] && [$output getNet] ne "NULL"} {
        lappend cells $inst
        lappend nets [$output getNet]
        lappend pending [$output getNet]
      } else {
        lappend sinks $term
      }
    }
  }
  foreach term $sinks {
    set output [repeater_output [$term getInst]]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      remove_fanout_trees [$output getNet]
    }
  }
  foreach net [concat [list $root] $nets] {
    $net setDoNotTouch 0
  }
  foreach term $sinks {
    $term disconnect
    $term connect $root
  }
  foreach cell $cells {
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# A cell with one input and one output passes a signal on unchanged or
# inverted: a buffer, an inverter or a delay cell.
proc repeater_output {inst} {
  set inputs 0
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  set master [$inst getMaster]
  if {$inputs != 1 || $output eq "" || [$master isBlock] || [$master isSequential]} {
    return ""
  }
  return $output
}

# Nets of the tree that a net drives through repeaters, the net first.
proc tree_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set output [repeater_output [$term getInst]]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set nets [concat $nets [tree_nets [$output getNet]]]
    }
  }
  return $nets
}

# Buffers and inverters, levels, widest net, buffers that drive a single
# pin, and sinks, down to the cells that are no repeaters. A tree's row of
# delay cells (*_delay_N) is counted apart.
proc tree_shape {net {depth 0}} {
  set shape [dict create buffers 0 delays 0 depth $depth widest 0 single 0 sinks 0]
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    incr loads
    set output [repeater_output [$term getInst]]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      dict incr shape sinks
      continue
    }
    set delay [regexp {_delay_[0-9]+$} [[$term getInst] getName]]
    set below [tree_shape [$output getNet] [expr {$depth + !$delay}]]
    dict incr shape buffers [expr {[dict get $below buffers] + !$delay}]
    dict incr shape delays [expr {[dict get $below delays] + $delay}]
    dict incr shape single [dict get $below single]
    dict incr shape sinks [dict get $below sinks]
    dict set shape depth [expr {max([dict get $shape depth], [dict get $below depth])}]
    dict set shape widest [expr {max([dict get $shape widest], [dict get $below widest])}]
    if {[dict get $below loads] == 1 && !$delay} {
      dict incr shape single
    }
  }
  dict set shape widest [expr {max([dict get $shape widest], $loads)}]
  dict set shape loads $loads
  return $shape
}

proc report_tree {name net} {
  set shape [tree_shape $net]
  puts [format "Tree %s: %d buffers and inverters, %d levels, %d delay cells, at most %d loads a net, %d driving a single pin, %d sinks" \
    $name [dict get $shape buffers] [dict get $shape depth] [dict get $shape delays] [dict get $shape widest] \
    [dict get $shape single] [dict get $shape sinks]]
}

# TIES
# A cell whose only signal pin is an output holds a constant.
proc tie_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set output ""
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {![$term isOutputSignal] || $output ne ""} {
      return ""
    }
    set output $term
  }
  return $output
}

# Each tie net is cut into clusters of at most fanout loads and span microns
# across by location, with the channels apart, and each cluster gets a tie
# cell of its own at its centre, so that no buffer ever drives a constant. The nets and cells are
# dont_touch: repair would otherwise buffer the nets for fanout and wire, or
# merge ties that stand close.
proc tie_at_loads {fanout span} {
  global block
  set ties {}
  foreach inst [$block getInsts] {
    set output [tie_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend ties $inst
    }
  }
  set index 0
  set pins 0
  foreach old $ties {
    set master [$old getMaster]
    set pin [[tie_output $old] getMTerm]
    set net [[tie_output $old] getNet]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set nodes {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend nodes [concat [list [list $term]] [term_location $term]]
      }
    }
    foreach cluster [clusters_within $nodes $fanout $span 1] {
      lassign [cluster_centre $cluster] x y
      set tie [odb::dbInst_create $block $master tie_cell_$index]
      set tied [odb::dbNet_create $block tie_$index]
      foreach node $cluster {
        set term [lindex $node 0 0]
        $term disconnect
        $term connect $tied
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm [$pin getName]] connect $tied
      $tied setDoNotTouch 1
      $tie setDoNotTouch 1
      incr index
    }
    incr pins [llength $nodes]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  puts "Ties: [llength $ties] tie nets with $pins loads cut into $index tie cells of at most $fanout loads within $span um"
}

# Tie cells, the pins that they hold, and the buffers and inverters on their
# nets, in every stage's log.
proc report_ties {} {
  global block
  set cells 0
  set pins 0
  set widest 0
  set repeaters 0
  foreach inst [$block getInsts] {
    set output [tie_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    incr cells
    foreach net [tree_nets [$output getNet]] {
      set loads 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        if {[repeater_output [$term getInst]] ne ""} {
          incr repeaters
        } else {
          incr pins
        }
        incr loads
      }
      set widest [expr {max($widest, $loads)}]
    }
  }
  puts "Ties: $cells tie cells hold $pins pins, at most $widest loads a net, $repeaters buffers on tie nets"
}

# SLEWS ON CONSTANT NETS
# The timer sees no slew on a net that case analysis holds constant, and
# sign-off still holds such a net to the limit. The ports' constants are
# lifted in the mission mode for the reading at the slow corner and set
# again after it. Placement estimates leave constant nets without wires, so
# the stage's estimate is made again while they are lifted. Every pin of
# the trees behind the ports is read, and the worst must stay within its
# own limit, which the timer gives.
proc sta_net {net} {
  set name [string map {[ \\[ ] \\]} [$net getName]]
  set found [get_nets -quiet $name]
  if {[llength $found] != 1} {
    error "Slew: no single net named [$net getName]"
  }
  return $found
}

proc check_tree_slews {ports scene parasitics} {
  global block
  set_mode func
  set lifted {}
  foreach name $ports {
    set port [get_ports $name]
    tee -quiet -variable text [list report_constant $port]
    if {[regexp {case=([01])} $text -> value]} {
      unset_case_analysis $port
      lappend lifted $value $port
    }
  }
  eval $parasitics

  set faults 0
  foreach name $ports {
    set worst_slew -1.0
    set worst_pin ""
    set read 0
    foreach net [tree_nets [[$block findBTerm $name] getNet]] {
      foreach pin [get_pins -of_objects [sta_net $net]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        incr read
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $pin
        }
      }
    }
    if {$worst_pin eq ""} {
      error "Slew: no pin of the $name tree has a slew"
    }
    tee -quiet -variable text [list report_check_types -max_slew -scenes $scene -verbose -net [get_nets -of_objects $worst_pin] -digits 3]
    if {![regexp {max slew\s+([0-9.]+)} $text -> limit]} {
      error "Slew: no limit read for [get_full_name $worst_pin]"
    }
    puts [format "Slew: %s tree, %d pins, worst %.3f ns at %s, limit %.3f ns" $name $read $worst_slew [get_full_name $worst_pin] $limit]
    if {$worst_slew > $limit} {
      incr faults
    }
  }

  foreach {value port} $lifted {
    set_case_analysis $value $port
  }
  eval $parasitics
  if {$faults} {
    error "Slew: $faults constant trees over their limit"
  }
}

# RESET DISTRIBUTION
# A reset register's output reaches its loads through the cells that a
# single load passes it on to, such as a scan bypass multiplexer, up to the
# net that fans out or that feeds a tree's first cell. Buffers that repair
# put in on the way are passed through, and the next register's scan input
# (SCD) in its chain does not count. Returns that net and the cells on the
# way.
proc passed_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SCD"} continue
    set output [repeater_output [$term getInst]]
    if {$output ne "" && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} {
      set loads [concat $loads [passed_loads [$output getNet]]]
    } else {
      lappend loads $term
    }
  }
  return $loads
}

proc reset_output {register} {
  set net [[$register findITerm Q] getNet]
  set cells {}
  while 1 {
    set loads [passed_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [repeater_output $inst] ne ""} break
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} break
    lappend cells $inst
    set net [$output getNet]
  }
  return [list $net $cells]
}

# The centre of the loads that a net reaches through inverters and buffers.
proc fanout_centre {net} {
  set sinks {}
  foreach tree_net [tree_nets $net] {
    foreach node [load_nodes $tree_net] {
      if {[repeater_output [[lindex $node 0 0] getInst]] eq ""} {
        lappend sinks $node
      }
    }
  }
  return [cluster_centre $sinks]
}

proc registers_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The synchronizer's last stage is the register whose output feeds none of
# the others.
proc reset_synchronizer {pattern} {
  set registers [registers_matching $pattern]
  if {![llength $registers]} {
    error "Reset: no register matches $pattern"
  }
  foreach register $registers {
    set feeds 0
    foreach term [[[$register findITerm Q] getNet] getITerms] {
      if {[$term isInputSignal] && [lsearch -exact $registers [$term getInst]] >= 0} {
        set feeds 1
      }
    }
    if {!$feeds} {
      lassign [reset_output $register] net cells
      return [list $register $net [concat $registers $cells]]
    }
  }
  error "Reset: the registers of $pattern form no chain"
}

# Worst recovery at the slow corner and removal at the fast corner of the
# paths from the reset registers, and the reset paths among the worst setup
# ends.
proc sta_cell {inst} {
  set found [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
  if {[llength $found] != 1} {
    error "Reset: no single cell named [$inst getName]"
  }
  return $found
}

proc report_reset_timing {registers ends} {
  set cells [lmap register $registers { sta_cell $register }]
  foreach {delay scene check} {max slow recovery min fast removal} {
    set paths [find_timing_paths -from $cells -path_group asynchronous -path_delay $delay -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
      error "Reset: no $check path from the reset registers"
    }
    set $check [get_property [lindex $paths 0] slack]
  }
  set names [lmap register $registers { $register getName }]
  set paths {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $ends -scenes slow] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    lappend paths [list [get_property $path slack] [expr {$start eq "" ? "" : [get_full_name $start]}]]
  }
  set resets 0
  foreach path [lrange [lsort -real -index 0 $paths] 0 $ends-1] {
    if {[lindex $path 1] in $names} {
      incr resets
    }
  }
  puts [format "Reset: recovery %.3f ns at the slow corner, removal %.3f ns at the fast corner, %d reset paths among the %d worst setup ends" \
    $recovery $removal $resets $ends]
}

# LOGIC LOADS OF THE RESET
# A release register also feeds logic, mostly the enables of clock gates that
# are open while their registers' reset is low. These are data paths with no
# removal check, and behind the delay row five of them were among the 20
# worst setup paths of layout run 17. They hang on a branch of their own,
# which the release register drives ahead of the row.
proc reset_pin {term} {
  return [expr {[[[$term getInst] getMaster] isSequential] && [[$term getMTerm] getName] in {RESET_B SET_B}}]
}

# The kinds of load, reset or logic, that a net reaches through the
# netlist's buffers and inverters.
proc load_kinds {net} {
  set kinds {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SCD"} continue
    set output [repeater_output [$term getInst]]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend kinds {*}[load_kinds [$output getNet]]
    } elseif {[reset_pin $term]} {
      lappend kinds reset
    } else {
      lappend kinds logic
    }
  }
  return [lsort -unique $kinds]
}

# Moves the logic loads of a net onto the branch. A buffer or inverter of
# the netlist that reaches logic alone moves whole, and one that reaches both
# kinds gets a copy for its logic loads, so that each load keeps its
# polarity. Returns the number of pins moved.
proc move_logic_loads {net branch} {
  global block
  set moved 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SCD"} continue
    set inst [$term getInst]
    set output [repeater_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set kinds [load_kinds [$output getNet]]
      if {$kinds eq "logic"} {
        $term disconnect
        $term connect $branch
        incr moved
      } elseif {"logic" in $kinds} {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_logic]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set copied_net [odb::dbNet_create $block [$inst getName]_logic_net]
        foreach copy_term [$copy getITerms] {
          if {[$copy_term isInputSignal]} {
            $copy_term connect $branch
          } elseif {[$copy_term isOutputSignal]} {
            $copy_term connect $copied_net
          }
        }
        incr moved [move_logic_loads [$output getNet] $copied_net]
      }
    } elseif {![reset_pin $term]} {
      $term disconnect
      $term connect $branch
      incr moved
    }
  }
  return $moved
}

# The netlist's inverters between a release register and its loads stand
# beside the register. Left where placement put them, one stood so far from
# the delay row that the row's last cell drove 0.09 pF with 1.0 ns of delay
# at the slow corner, which took 0.4 ns of recovery.
proc gather_repeaters {net x y} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [repeater_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL" || [$inst isDoNotTouch]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    gather_repeaters [$output getNet] $x $y
  }
}

# A release register moves to the centre of its loads after the scan chains
# are stitched, so the next register of its chain may stand far away. On
# the register's output that wire drew a string of six repair buffers in
# front of the bypass multiplexer, 1.15 ns that recovery lost. The scan
# data input takes a buffer of its own beside the register, the output net
# is held, and the netlist's inverters on the way to the multiplexer move
# with the register: the multiplexer alone moved on one trial, and the
# register drove an inverter left behind through 0.1 pF.
proc hold_release_output {register region x y} {
  global block reset_scan_buffer
  set net [[$register findITerm Q] getNet]
  set buffer [$block findInst reset_${region}_scan_buffer]
  if {$buffer eq "NULL"} {
    set scan {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
        lappend scan $term
      }
    }
    if {[llength $scan]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_scan_buffer] reset_${region}_scan_buffer]
      set scan_net [odb::dbNet_create $block reset_${region}_scan]
      foreach term $scan {
        $term disconnect
        $term connect $scan_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $scan_net
    }
  }
  if {$buffer ne "NULL"} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending path_net]
    foreach term [$path_net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set output [repeater_output $inst]
      if {$inst eq $buffer || [$inst isDoNotTouch] || $output eq "" || [$output getNet] eq "NULL"} continue
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend pending [$output getNet]
    }
  }
  $net setDoNotTouch 1
}

# Each release register moves to the centre of its loads and drives them
# through a tree of its own, which goes on behind the inverters that
# synthesis put in front of the registers' reset pins. The synchronizer then
# reaches the release registers through buffers by location. Trees already
# built are taken out first, so that a later stage can build them again on
# the loads' final places.
proc build_reset_trees {} {
  global reset_sync_pattern reset_release_pattern reset_releases_expected reset_tree_fanout reset_leaf_span \
    reset_tree_buffers reset_root_buffer reset_root_delays reset_logic_buffer block
  lassign [reset_synchronizer $reset_sync_pattern] sync sync_net sync_cells
  set releases [registers_matching $reset_release_pattern]
  if {![llength $releases] && $reset_releases_expected} {
    error "Reset: no release register matches $reset_release_pattern, and release registers are expected"
  }
  remove_fanout_trees $sync_net
  regsub {\*$} $reset_release_pattern {} stem
  set logic_pins 0
  foreach release $releases {
    lassign [reset_output $release] net cells
    remove_fanout_trees $net
    lassign [fanout_centre $net] x y
    foreach inst [concat [list $release] $cells] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set region [string range [lindex [split [$release getName] .] 0] [string length $stem] end]
    hold_release_output $release $region $x $y
    set branch [odb::dbNet_create $block reset_${region}_logic]
    set moved [move_logic_loads $net $branch]
    gather_repeaters $net $x $y
    gather_repeaters $branch $x $y
    build_fanout_trees $net reset_$region root $reset_tree_fanout $reset_leaf_span $reset_tree_buffers $reset_root_buffer 1 \
      $reset_root_delays
    if {!$moved} {
      odb::dbNet_destroy $branch
      continue
    }

    # The branch's buffer joins the root net ahead of the delay row, which
    # is dont_touch by now.
    lassign [driver_location $net] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_logic_buffer] reset_${region}_logic_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    [$buffer findITerm X] connect $branch
    $buffer setDoNotTouch 1
    build_fanout_trees $branch reset_${region}_logic root $reset_tree_fanout $reset_leaf_span $reset_tree_buffers \
      $reset_root_buffer 1
    incr logic_pins $moved
  }
  puts "Reset: [llength $releases] release registers at the centres of their loads, $logic_pins logic pins ahead of the delay rows"
  build_fanout_trees $sync_net reset_sync root $reset_tree_fanout $reset_leaf_span $reset_tree_buffers $reset_root_buffer 1 \
    $reset_root_delays
}

# scan_mode is constant in every mode, so repair never sees its slew. Its
# tree is built as scan_en's is.
proc build_scan_mode_tree {} {
  global block scan_mode_port scan_mode_fanout scan_mode_leaf_span scan_mode_buffers scan_mode_port_buffer
  set net [[$block findBTerm $scan_mode_port] getNet]
  remove_fanout_trees $net
  build_fanout_trees $net scan_mode port $scan_mode_fanout $scan_mode_leaf_span $scan_mode_buffers $scan_mode_port_buffer 1
}

# STAGE REPORT
# Ties, the reset trees, the slews of the constant trees and the reset's
# timing, on the stage's own parasitics, which parasitics estimates again
# where they leave constant nets out.
proc report_layout_nets {{parasitics {}}} {
  global reset_sync_pattern reset_release_pattern slew_tree_ports
  report_ties
  lassign [reset_synchronizer $reset_sync_pattern] sync net cells
  report_tree [$sync getName] $net
  set registers [list $sync]
  foreach release [registers_matching $reset_release_pattern] {
    lassign [reset_output $release] net cells
    report_tree [$release getName] $net
    lappend registers $release
  }
  check_tree_slews $slew_tree_ports slow $parasitics
  report_reset_timing $registers 20
}

# CLOCK NET SLEW
# The tree builder sizes its cells on wires as the crow flies, and a tree
# net that must run round a macro reads far more slew on its real route.
# Each clock net with a pin over the aim, on the stage's parasitics, has its
# driver swapped for the next larger buffer of the list, round by round,
# until no pin is over or the driver is the largest; a driver outside the
# list (a clock gate or a trunk buffer) keeps its size. The nets that stay
# over are listed, and the count is returned.
proc repair_clock_slew {aim sizes {refresh {}}} {
  global block
  set db [ord::get_db]
  set resized 0
  for {set round 1} {$round <= [llength $sizes]} {incr round} {
    set over [clock_nets_over $aim]
    set changed 0
    foreach item $over {
      lassign $item net worst driver
      set inst [$driver getInst]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set master [lindex $sizes $index+1]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $master]
      $inst setDoNotTouch $held
      puts [format "Clock slew: %s reads %.3f ns, its driver %s becomes %s" [$net getName] $worst [$inst getName] $master]
      incr changed
    }
    incr resized $changed
    if {!$changed} break
    if {$refresh ne ""} {
      {*}$refresh
    }
  }
  set over [clock_nets_over $aim]
  foreach item $over {
    lassign $item net worst driver
    puts [format "Clock slew: %s stays at %.3f ns over the aim of %.3f ns, driven by %s (%s)" \
      [$net getName] $worst $aim [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
  }
  puts "Clock slew: $resized drivers resized, [llength $over] clock nets over $aim ns"
  return [llength $over]
}

# Clock nets with a pin over the aim, each as {net worst driver}.
proc clock_nets_over {aim} {
  global block
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$driver ne "" && $worst > $aim} {
      lappend over [list $net $worst $driver]
    }
  }
  return $over
}

# CLOCK ROUTES FIRST
# Global routing sends a net round a crowded place, and the gaps between
# the window pairs are crowded upright; a clock net sent round a pair there
# reads more slew than its largest driver can mend. Each clock net is bound
# to twice the half perimeter of its pins, and to at least that plus the
# reach, so that the routers take the clock nets first and make them give
# way last. Returns the count of nets bound.
proc bind_clock_routes {reach} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [term_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    flow_net_max_length [sta::db_to_sta_net $net] [format %.1f [expr {max(2.0 * $span, $span + $reach)}]]
    incr count
  }
  puts "Clock routes: $count clock nets bound to twice the half perimeter of their pins, at least $reach um over it"
  return $count
}
