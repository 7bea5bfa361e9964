source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/reading.tcl
source eco/settings.tcl
set reports $::env(FLOW_REPORTS)
set step $::env(ECO_STEP)
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Every placed cell of the step's start is locked while the new cells are
# legalized, and placed again afterwards.
proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed lose their detailed wires, so that the router
# takes them up again from the incremental global routes.
proc destroy_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Detailed routing of what changed, then antennas until none is left or the
# rounds run out; the last check_antennas line is the one that counts.
proc route_changes {name} {
  global reports antenna_diode antenna_margin antenna_rounds
  detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    tee -variable text [list check_antennas -report_file $reports/${name}_antennas.rpt]
    if {![regexp {Found (\d+) net violations} $text -> violations]} {
      error "no antenna count in check_antennas"
    }
    if {$violations == 0} break
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64
  }
  check_antennas -report_file $reports/${name}_antennas.rpt
}

if {$step eq "insert"} {
  # FILL OUT
  remove_fillers
  set start_cells [lock_start_cells]
  global_route -start_incremental

  # SRAMS
  set srams {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend srams $inst
    }
  }
  set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
  if {[llength $srams] != $sram_count} {
    error "[llength $srams] SRAMs found by master, expected $sram_count"
  }
  set select_port [$block findBTerm $bypass_port]
  if {$select_port eq "NULL"} {
    error "no port $bypass_port"
  }

  # MUXES AND XOR GATES
  # Each mux takes over its A_DOUT pin's net, buffers and capture register
  # included, and the macro's output moves to the mux's A0 leg. The bypass
  # bit is the A_DIN net, XORed with an address bit, A_MEN or A_WEN in bits
  # 0 to 9, and every tap sits beside the macro's pins. The address and
  # enable pins lie mid-edge, up to 380 um from A_DIN[0] to A_DIN[9], so
  # each reaches its XOR gate through a buffer at its pin: tapped directly,
  # the long wires put A_ADDR over its 0.595 ns slew limit (0.870 ns).
  set db [ord::get_db]
  set mux_cell [$db findMaster $mux_master]
  set xor_cell [$db findMaster $xor_master]
  set tap_cell [$db findMaster $tap_master]
  set touched {}
  set selects {}
  set new_cells 0
  foreach sram $srams {
    set wrapper [regsub {\.u_macro$} [$sram getName] ""]
    set box [$sram getBBox]
    set bits 0
    while {[$sram findITerm A_DOUT\[$bits\]] ne "NULL"} {
      incr bits
    }
    set pin_y [[[$sram findITerm A_DOUT\[0\]] getBBox] yMin]
    if {$pin_y <= [$box yMin]} {
      set row_y [expr {[$box yMin] - round(($pin_edge_halo + 2 * $row_height) * $dbu)}]
      set outward -1
    } else {
      set row_y [expr {[$box yMax] + round(($pin_edge_halo + $row_height) * $dbu)}]
      set outward 1
    }
    set sram_selects {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set dout [$sram findITerm A_DOUT\[$bit\]]
      set din [$sram findITerm A_DIN\[$bit\]]
      set read_net [$dout getNet]
      set data_net [$din getNet]
      if {$read_net eq "NULL" || $data_net eq "NULL"} {
        error "[$sram getName] A_DOUT\[$bit\] or A_DIN\[$bit\] has no net"
      }
      set macro_net [odb::dbNet_create $block $wrapper.macro_read_data_$bit]
      $dout disconnect
      $dout connect $macro_net
      set mux [odb::dbInst_create $block $mux_cell $wrapper.bypass_mux_$bit]
      [$mux findITerm A0] connect $macro_net
      [$mux findITerm X] connect $read_net
      set x [expr {[[$dout getBBox] xCenter] - [$mux_cell getWidth] / 2}]
      $mux setLocation $x $row_y
      $mux setPlacementStatus PLACED
      incr new_cells
      lappend touched $read_net $data_net

      if {$bit < $address_bits + 2} {
        if {$bit < $address_bits} {
          set other [$sram findITerm A_ADDR\[$bit\]]
        } elseif {$bit == $address_bits} {
          set other [$sram findITerm A_MEN]
        } else {
          set other [$sram findITerm A_WEN]
        }
        set other_net [$other getNet]
        if {$other_net eq "NULL"} {
          error "[$sram getName] [[$other getMTerm] getName] has no net"
        }
        set tap [odb::dbInst_create $block $tap_cell $wrapper.bypass_tap_$bit]
        set tap_net [odb::dbNet_create $block $wrapper.bypass_tapped_$bit]
        [$tap findITerm A] connect $other_net
        [$tap findITerm X] connect $tap_net
        $tap setLocation [expr {[[$other getBBox] xCenter] - [$tap_cell getWidth] / 2}] $row_y
        $tap setPlacementStatus PLACED
        set xor [odb::dbInst_create $block $xor_cell $wrapper.bypass_xor_$bit]
        set word_net [odb::dbNet_create $block $wrapper.bypass_word_$bit]
        [$xor findITerm A] connect $data_net
        [$xor findITerm B] connect $tap_net
        [$xor findITerm X] connect $word_net
        [$mux findITerm A1] connect $word_net
        $xor setLocation $x [expr {$row_y + $outward * round($row_height * $dbu)}]
        $xor setPlacementStatus PLACED
        incr new_cells 2
        lappend touched $other_net
      } else {
        [$mux findITerm A1] connect $data_net
      }
      lappend sram_selects [list [$mux findITerm S] [expr {$x + [$mux_cell getWidth] / 2}] $row_y]
    }
    lappend selects $sram_selects
    puts "eco: [$sram getName] $bits muxes"
  }

  # SELECT TREE
  # The selects of each macro are split into groups of at most eight along
  # its pin edge, each with a leaf buffer, and one buffer drives the leaves
  # of a macro. The levels above group these by place, at most eight within
  # select_span, until one root is left, whose input joins the scan_mode
  # port's net. A group of one passes up without a buffer.
  proc split_group {points fanout span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    set count [llength $points]
    if {$count <= $fanout && ($count <= 2 || max($width, $height) <= $span)} {
      return [list $points]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $index $points]
    set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set half [expr {min($count - 1, $fanout * (($groups + 1) / 2))}]
    return [concat [split_group [lrange $points 0 [expr {$half - 1}]] $fanout $span] \
      [split_group [lrange $points $half end] $fanout $span]]
  }

  # Nearest groups merge while the result keeps within the fanout and span.
  proc merge_groups {points fanout span} {
    set groups [lmap point $points {list $point}]
    while {1} {
      set best ""
      for {set i 0} {$i < [llength $groups]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
          set merged [concat [lindex $groups $i] [lindex $groups $j]]
          if {[llength $merged] > $fanout} continue
          set xs [lmap point $merged {lindex $point 1}]
          set ys [lmap point $merged {lindex $point 2}]
          set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
          set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
          if {max($width, $height) > $span} continue
          if {$best eq "" || $width + $height < $best} {
            set best [expr {$width + $height}]
            set pair [list $i $j]
          }
        }
      }
      if {$best eq ""} {
        return $groups
      }
      lassign $pair i j
      set merged [concat [lindex $groups $i] [lindex $groups $j]]
      set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
    }
  }

  # The buffer stands beside the member nearest the group's centre, which
  # lies outside every macro.
  proc place_buffer {buffer group} {
    set cx [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
    set cy [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
    set best ""
    foreach point $group {
      set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set x [lindex $point 1]
        set y [lindex $point 2]
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $x $y]
  }

  proc drive_group {master group name} {
    set buffer [odb::dbInst_create $::block $master ${name}_buffer]
    set net [odb::dbNet_create $::block $name]
    [$buffer findITerm X] connect $net
    foreach point $group {
      [lindex $point 0] connect $net
    }
    lassign [place_buffer $buffer $group] x y
    return [list [$buffer findITerm A] $x $y]
  }

  set leaf_cell [$db findMaster $leaf_master]
  set branch_cell [$db findMaster $branch_master]
  set trunk_cell [$db findMaster $trunk_master]
  set buffers 0
  set points {}
  foreach sram_selects $selects {
    set leaves {}
    foreach group [split_group $sram_selects $select_fanout 1e9] {
      lappend leaves [drive_group $leaf_cell $group scan_mode_select_0_$buffers]
      incr buffers
    }
    lappend points [drive_group $branch_cell $leaves scan_mode_select_1_$buffers]
    incr buffers
  }
  set level 1
  while {[llength $points] > 1} {
    incr level
    set groups [merge_groups $points $select_fanout $select_span]
    if {[llength $groups] == [llength $points]} {
      set groups [merge_groups $points $select_fanout 1e9]
    }
    set upper {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend upper [lindex $group 0]
        continue
      }
      lappend upper [drive_group $trunk_cell $group scan_mode_select_${level}_$buffers]
      incr buffers
    }
    set points $upper
    puts "eco: select level $level, [llength $upper] drivers"
  }
  # The root stands at the port, so that the port's own net stays short.
  set root [[lindex $points 0 0] getInst]
  set port_box [$select_port getBBox]
  set core [$block getCoreArea]
  set root_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set root_y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  $root setLocation $root_x $root_y
  [lindex $points 0 0] connect [$select_port getNet]
  lappend touched [$select_port getNet]
  incr new_cells $buffers
  puts "eco: $buffers select buffers in [expr {$level + 1}] levels"
  puts "eco: $new_cells cells added"

  # PLACEMENT
  global_connect
  detailed_placement
  unlock_cells $start_cells
  check_placement
  write_db $::env(FLOW_OUTPUT)_placed.odb

  # ROUTING
  puts "eco: [destroy_wires $touched] wires taken up"
  global_route -end_incremental -congestion_report_file $reports/eco_insert_congestion.rpt
  route_changes eco_insert
} else {
  # TIMING AS SIGN-OFF READS IT
  flow_aim_at_signoff $signoff_share $signoff_coupling
  read_signoff_parasitics $reports/eco_repair_parasitics [session_scenes]
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_repair_electrical_before.rpt
  sram_pin_report $reports/eco_repair_sram_pins_before.rpt
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]

  # REPAIR
  remove_fillers
  set start_cells [lock_start_cells]
  set before [llength [$block getInsts]]
  global_route -start_incremental
  flow_repair_hold $eco_hold_margin
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
  detailed_placement
  unlock_cells $start_cells
  check_placement
  global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
  route_changes eco_repair

  # REPORTS
  read_signoff_parasitics $reports/eco_repair_parasitics [session_scenes]
  report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/eco_repair_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_repair_electrical.rpt
  sram_pin_report $reports/eco_repair_sram_pins.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
}

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
