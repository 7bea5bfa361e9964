source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/scan.tcl
set reports $::env(FLOW_REPORTS)

# TRUNK
# Large buffers at fixed places carry the core clock from its pin to four
# taps. Each register, clock gate and macro of the core clock is then moved
# to the tap of its quarter.
set core_box [$block getCoreArea]
set port_net [[$block findBTerm $trunk_clock] getNet]
set sinks {}
set sram_clocks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  } else {
    lappend sinks $iterm
  }
}
set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set taps {}
foreach {stage share driver} $trunk {
  lassign $share x_share y_share
  set x [expr {[$core_box xMin] + round($x_share * [$core_box dx])}]
  set y [expr {[$core_box yMin] + round($y_share * [$core_box dy])}]
  set inst [odb::dbInst_create $block $buffer_master clock_trunk_${stage}_buffer]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_$stage]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect [expr {$driver eq "port" ? $port_net : [$block findNet clock_trunk_$driver]}]
  set stage_net($stage) $net
  set stage_driver($stage) $driver
  if {[string match tap_* $stage]} {
    lappend taps $stage $x $y
  }
}
proc nearest_tap {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set best Inf
  foreach {stage tap_x tap_y} $::taps {
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $stage
    }
  }
  return $nearest
}

# A clock gate whose registers spread over several quarters gets a copy in
# each, beside its registers there, so that no gated branch crosses the core.
# Registers in a pair's channel and in the core outside it get copies apart
# too: a copy of station 1's window gate whose tree reached both read 1.13 ns
# of slew, since its wire ran round the inner macro. The scan enable tree is
# built again afterwards to take in the copies.
set scan_enable_root [remove_scan_enable_tree]
set gate_master_object [[ord::get_db] findMaster $gate_master]
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {[$gate getMaster] ne $gate_master_object} continue
  set gated [[$gate findITerm $gate_output] getNet]
  set quarters {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} {
      set place [concat [list {}] [[$load getInst] getLocation]]
      set side [expr {[channel_of $place] eq "core" ? "" : "_channel"}]
      dict lappend quarters [nearest_tap [$load getInst]]$side $load
    }
  }
  foreach {stage loads} $quarters {
    if {$stage ne [lindex $quarters 0]} {
      set copy [odb::dbInst_create $block $gate_master_object [$gate getName]_$stage]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated getName]_$stage]
      [$copy findITerm $gate_output] connect $copy_net
      foreach load $loads {
        $load disconnect
        $load connect $copy_net
      }
      set moved $copy
      lappend sinks [$copy findITerm CLK]
    } else {
      set moved $gate
    }
    set x 0
    set y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $moved setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $moved setPlacementStatus PLACED
  }
}

build_scan_enable_tree $scan_enable_root

# RESET AND SCAN MODE TREES
# The timing-driven placement moved their loads after the place stage built
# them, some into a pair's channel while their buffer stayed outside, which
# gave a reset leaf 1.0 ns of slew on global routes. They are built again on
# the registers' final places, which the clock tree leaves as they are.
build_reset_trees
build_scan_mode_tree

foreach iterm $sinks {
  set nearest [nearest_tap [$iterm getInst]]
  $iterm disconnect
  $iterm connect $stage_net($nearest)
}
detailed_placement
foreach {stage share driver} $trunk {
  set_dont_touch [get_cells clock_trunk_${stage}_buffer]
  if {![string match tap_* $stage]} {
    set_dont_touch [get_nets clock_trunk_$stage]
  }
  [$block findInst clock_trunk_${stage}_buffer] setPlacementStatus FIRM
}

# The SRAMs' clock pins stay off the trees, which would otherwise choose
# their skew as timing led them, and are fed once the trees stand.
foreach iterm $sram_clocks {
  $iterm disconnect
}

# TREES
# Gated clocks get their trees first, so that the trees of the taps and of
# the APB clock see the gates' own delay and balance against it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master_object} {
    lappend gated_nets [[[$inst findITerm $gate_output] getNet] getName]
  }
}
set root_nets {}
foreach {stage x y} $taps {
  lappend root_nets clock_trunk_$stage
}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {$port ne $trunk_clock} {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
  }
}
# The library's fanout limit binds every level of the trees, the taps too.
set_max_fanout $leaf_fanout [current_design]
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $leaf_fanout \
  -sink_clustering_max_diameter $leaf_diameter -buf_list $gated_tree_buffers
# The gated trees keep the sizes they were built with. Balanced from the
# taps, they would otherwise have every buffer widened to the largest size.
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
    lappend cells $inst
    set cells [concat $cells [tree_cells [[$inst findITerm X] getNet]]]
  }
  return $cells
}
set gated_cells 0
foreach name $gated_nets {
  foreach inst [tree_cells [$block findNet $name]] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    incr gated_cells
  }
}
puts "Clock tree: $gated_cells buffers of the gated trees keep their sizes"
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_size $leaf_fanout \
  -sink_clustering_max_diameter $leaf_diameter -buf_list $tree_buffers
report_cts -out_file $reports/cts.rpt

# SRAM CLOCKS
# A buffer beside the tap of its quarter drives the clock pins of each pair
# of SRAMs, whose pins face each other across the pair's channel. One
# buffer for each SRAM left a tap with more loads than Liberty's fanout
# limit, and handing them to the trunk net above slowed the whole quarter's
# tree. An SRAM that arrives too early for the band around sram_clock_early
# before the registers' mean at the slow corner gets delay at its pin, as
# long as that brings it nearer. The late arrivals of two corners are the
# slow corner's, and the derates come back with the constraints below.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set feed_master [[ord::get_db] findMaster $sram_feed_buffer]
set feed_groups {}
foreach iterm $sram_clocks {
  set stage [nearest_tap [$iterm getInst]]
  lassign [pin_location $iterm] x y
  set joined 0
  set groups [expr {[dict exists $feed_groups $stage] ? [dict get $feed_groups $stage] : {}}]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [pin_location [lindex $groups $index 0]] group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= $sram_pair_reach * $dbu} {
      lset groups $index [concat [lindex $groups $index] [list $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $iterm]
  }
  dict set feed_groups $stage $groups
}
# A tap that already drives as many loads as Liberty allows hands its SRAM
# buffers to the least loaded net one level down, which the delay buffers
# below then need less of.
proc net_loads {net} {
  return [llength [lsearch -all -inline [lmap load [$net getITerms] {$load isInputSignal}] 1]]
}
proc feed_net {tap_net} {
  global leaf_fanout
  if {[net_loads $tap_net] < $leaf_fanout} {
    return $tap_net
  }
  set best {}
  foreach load [$tap_net getITerms] {
    set output [[$load getInst] findITerm X]
    if {![$load isInputSignal] || $output eq "NULL" || ![string match clkbuf* [[$load getInst] getName]]} continue
    set net [$output getNet]
    if {[net_loads $net] < $leaf_fanout && (![llength $best] || [net_loads $net] < [net_loads $best])} {
      set best $net
    }
  }
  if {![llength $best]} {
    error "SRAM clock: no net at or below [$tap_net getName] has room for an SRAM buffer"
  }
  return $best
}
set sram_index 0
dict for {stage groups} $feed_groups {
  foreach group $groups {
    set source [feed_net $stage_net($stage)]
    set feed [odb::dbInst_create $block $feed_master clock_sram_${sram_index}_buffer]
    $feed setLocation {*}[[$block findInst clock_trunk_${stage}_buffer] getLocation]
    $feed setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_sram_$sram_index]
    $net setSigType CLOCK
    [$feed findITerm A] connect $source
    [$feed findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    puts [format "SRAM clock: tap %s, buffer %d on %s drives %d SRAMs" $stage $sram_index [$source getName] [llength $group]]
    incr sram_index
  }
}
# CHANNEL ENTRIES
# A pair's channel opens at its mouths, where it ends inside the core. A
# tree net that crosses a channel's walls, from a driver outside it to loads
# inside or from a driver inside it to loads outside, can only run round by
# a mouth, and gets a buffer there for the loads across the wall when that
# way is longer than the reach. The taps' own nets count too. An SRAM feed
# buffer moves to the mouth itself, before the SRAMs' delays are chosen
# below. A buffer that takes loads out of a channel drives them from its
# mouth, and its net is looked at once more for loads in other channels.
proc channel_mouths {channel} {
  global block channel_entry_offset dbu
  lassign $channel below above
  set low [[$block findInst $below] getBBox]
  set high [[$block findInst $above] getBBox]
  set core [$block getCoreArea]
  set middle [expr {([$low yMax] + [$high yMin]) / 2}]
  set mouths {}
  foreach x [list [expr {max([$low xMin], [$high xMin]) - round($channel_entry_offset * $dbu)}] \
               [expr {min([$low xMax], [$high xMax]) + round($channel_entry_offset * $dbu)}]] {
    if {$x > [$core xMin] && $x < [$core xMax]} {
      lappend mouths [list $x $middle]
    }
  }
  if {![llength $mouths]} {
    error "Clock entry: the channel of $below has no mouth inside the core"
  }
  return $mouths
}
# The shortest way from a point to another by the mouths that it needs,
# returned with the mouth on the channel side that the buffer would take:
# {length x y}.
proc channel_way {from_x from_y from_channel to_x to_y to_channel side} {
  set exits [expr {$from_channel eq "core" ? [list [list $from_x $from_y]] : [channel_mouths $from_channel]}]
  set entries [expr {$to_channel eq "core" ? [list [list $to_x $to_y]] : [channel_mouths $to_channel]}]
  set best {}
  foreach exit $exits {
    lassign $exit exit_x exit_y
    foreach entry $entries {
      lassign $entry entry_x entry_y
      set length [expr {abs($from_x - $exit_x) + abs($from_y - $exit_y) + abs($exit_x - $entry_x) \
        + abs($exit_y - $entry_y) + abs($entry_x - $to_x) + abs($entry_y - $to_y)}]
      if {![llength $best] || $length < [lindex $best 0]} {
        set best [expr {$side eq "from" ? [list $length $exit_x $exit_y] : [list $length $entry_x $entry_y]}]
      }
    }
  }
  return $best
}
set entry_master [[ord::get_db] findMaster $channel_entry_buffer]
set entries 0
set entry_nets {}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^(clkbuf_|clock_sram_[0-9]+_buffer$|clock_trunk_tap_[a-z]+_buffer$)} [[$driver getInst] getName]]} continue
  lappend entry_nets $net
}
for {set index 0} {$index < [llength $entry_nets]} {incr index} {
  set net [lindex $entry_nets $index]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_location $driver] driver_x driver_y
  set home [channel_of [list {} $driver_x $driver_y]]
  # Loads in another channel are grouped by that channel and taken in from
  # its mouth; loads outside the driver's own channel are grouped by the
  # mouth that takes them out.
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_location $iterm] x y
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # An SRAM's pin lies on its edge that faces the channel
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $dbu : [$box yMax] + $dbu}]
    }
    set channel [channel_of [list {} $x $y]]
    if {$channel eq $home} continue
    if {$home eq "core"} {
      dict lappend groups [list into $channel] $iterm
    } else {
      lassign [channel_way $driver_x $driver_y $home $x $y $channel from] length mouth_x mouth_y
      if {$length > $channel_entry_reach * $dbu} {
        dict lappend groups [list out $mouth_x $mouth_y] $iterm
      }
    }
  }
  dict for {group loads} $groups {
    if {[lindex $group 0] eq "into"} {
      set channel [lindex $group 1]
      set xs [lmap load $loads { lindex [pin_location $load] 0 }]
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set centre_y [lindex [pin_location [lindex $loads 0]] 1]
      lassign [channel_way $driver_x $driver_y core $centre_x $centre_y $channel to] length x y
      if {$length <= $channel_entry_reach * $dbu} continue
      set way "in the channel of [lindex $channel 0]"
    } else {
      lassign $group - x y
      set length 0
      foreach load $loads {
        lassign [pin_location $load] load_x load_y
        set length [expr {max($length, [lindex [channel_way $driver_x $driver_y $home $load_x $load_y core from] 0])}]
      }
      set way "outside the channel of [lindex $home 0]"
    }
    # An SRAM feed buffer moves to the mouth itself, so that its SRAMs keep
    # their stage count and the delays below still set their band.
    if {[string match clock_sram_* [[$driver getInst] getName]] && [llength $loads] == [net_loads $net]} {
      [$driver getInst] setLocation $x $y
      puts [format "Clock entry: %s moves to the mouth for its SRAMs %s, %.0f um round" \
        [[$driver getInst] getName] $way [expr {double($length) / $dbu}]]
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block $entry_master clock_entry_${entries}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set entry_net [odb::dbNet_create $block clock_entry_$entries]
    $entry_net setSigType CLOCK
    foreach load $loads {
      set load_inst [$load getInst]
      set load_held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $load disconnect
      $load connect $entry_net
      $load_inst setDoNotTouch $load_held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $entry_net
    $net setDoNotTouch $held
    $entry_net setDoNotTouch 1
    $buffer setDoNotTouch 1
    puts [format "Clock entry: %s gives %d loads %s to a buffer at its mouth, %.0f um round" \
      [$net getName] [llength $loads] $way [expr {double($length) / $dbu}]]
    if {[lindex $group 0] eq "out"} {
      lappend entry_nets $entry_net
    }
    incr entries
  }
}
puts "Clock entry: $entries buffers at channel mouths"
detailed_placement

estimate_parasitics -placement
unset_timing_derate

set sram_pins {}
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock $trunk_clock] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[::tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
foreach pin $sram_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set early [expr {$register_mean - [get_property $pin arrival_max_rise]}]
  set delays 0
  while {$early - $sram_clock_early > $sram_clock_tolerance} {
    set buffer [$block findInst [get_name [insert_buffer -buffer_cell $sram_delay_buffer -load_pins $pin \
      -buffer_name clock_sram_delay -net_name clock_sram_delay]]]
    estimate_parasitics -placement
    set delayed [expr {$register_mean - [get_property $pin arrival_max_rise]}]
    if {abs($delayed - $sram_clock_early) < abs($early - $sram_clock_early)} {
      set early $delayed
      incr delays
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $input
    estimate_parasitics -placement
    break
  }
  puts [format "SRAM clock: %s %.3f ns before the registers' mean of %.3f ns, %d delay buffers" \
    [get_full_name [get_cells -of_objects $pin]] $early $register_mean $delays]
}
foreach inst [$block getInsts] {
  if {[string match clock_sram_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach {mode sdc} $test_modes {
  read_sdc -mode $mode $sdc
}
propagate_clocks
flow_aim_at_signoff $repair_share $repair_coupling
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
flow_repair_hold $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/cts_latency.rpt
tee -variable latency_text [list report_clock_latency -clock $trunk_clock -scenes slow -digits 3]
set insertion [tcl::mathfunc::max {*}[lmap {line late} [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+latency$} $latency_text] { set late }]]
puts [format "Clock tree: insertion delay %.3f ns at the slow corner, limit %.1f ns" $insertion $insertion_limit]
if {$insertion > $insertion_limit} {
  puts "Clock tree: insertion delay over the limit"
}
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/cts_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 30 -sort_by_slack -format end > $reports/cts_hold_endpoints.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_layout_nets {estimate_parasitics -placement}
report_design_area

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
