foreach lef [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0
proc fail {text} {
  incr ::faults
  puts "FAIL $text"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set tolerance 0.5

# OUTLINE
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set core_middle [expr {($core_x1 + $core_x2) / 2}]
set middle_y [expr {($core_y1 + $core_y2) / 2}]
if {abs($core_width / $core_height - $core_aspect) > 0.02} {
  fail [format "core aspect %.3f, not %.2f" [expr {$core_width / $core_height}] $core_aspect]
}

# MACROS
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros, not 11"
}
if {$stage eq "floorplan"} {
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($utilization - $core_utilization) > 0.01} {
    fail [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
  }
}

# Each macro stands on the north or south edge or faces a partner across a
# channel; the pin edge faces the core or the channel.
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst $macros {
  lassign [macro_box $inst] x1 y1 x2 y2
  set orientation [$inst getOrient]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {abs($y2 - $core_y2) < $tolerance} {
    set edge north
    set want R0
  } elseif {abs($y1 - $core_y1) < $tolerance} {
    set edge south
    set want MX
  } else {
    set edge inner
    set want [expr {$y1 > $middle_y ? "MX" : "R0"}]
    set partner_found 0
    foreach other $macros {
      lassign [macro_box $other] ox1 oy1 ox2 oy2
      set same_half [expr {($oy1 > $middle_y) == ($y1 > $middle_y)}]
      if {abs($ox1 - $x1) < $tolerance && abs($ox2 - $x2) < $tolerance && $same_half && $other ne $inst} {
        set channel [expr {$want eq "MX" ? $oy1 - $y2 : $y1 - $oy2}]
        if {abs($channel - $pair_channel) > $tolerance} {
          fail [format "%s: channel %.2f um to its partner, not %.0f" $name $channel $pair_channel]
        }
        set partner_found 1
      }
    }
    if {!$partner_found} {
      fail "$name has no partner above or below it"
    }
  }
  if {$orientation ne $want} {
    fail "$name on the $edge side is $orientation, not $want"
  }
}

# Groups are macros that share their x span; groups on one side keep apart.
foreach side {north south} {
  set spans {}
  foreach inst $macros {
    lassign [macro_box $inst] x1 y1 x2 y2
    if {($side eq "north" && $y1 > ($core_y1 + $core_y2) / 2) || ($side eq "south" && $y2 < ($core_y1 + $core_y2) / 2)} {
      lappend spans [list $x1 $x2]
    }
  }
  set spans [lsort -unique -real -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap [expr {[lindex $spans $i 0] - [lindex $spans $i-1 1]}]
    if {$gap < $group_gap - $tolerance} {
      fail [format "macro groups on the %s side are %.1f um apart, under %.0f" $side $gap $group_gap]
    }
  }
}

# Windows sit in the pair of their station.
foreach inst $macros {
  set station ""
  foreach pattern $window_station_patterns {
    if {$station eq ""} {
      regexp $pattern [$inst getName] -> station
    }
  }
  if {$station eq ""} continue
  lassign [macro_box $inst] x1 y1 x2 y2
  set north [expr {$y1 > ($core_y1 + $core_y2) / 2}]
  set west [expr {$x2 < $core_middle + $tolerance}]
  set pair [expr {$north ? ($west ? "P0" : "P1") : ($west ? "P2" : "P3")}]
  if {$station ni [dict get $pair_stations $pair]} {
    fail "window of station $station is in $pair"
  }
}

# HALOS AND CHANNEL MOUTHS
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
if {$hard < [llength $macros]} {
  fail "$hard hard placement blockages for [llength $macros] macro halos"
}
if {$soft != 10} {
  fail "$soft soft blockages, not 2 at each of 5 pair channels"
}
set halo_boxes {}
foreach inst $macros {
  lassign [macro_box $inst] x1 y1 x2 y2
  set below [expr {[$inst getOrient] eq "R0" ? $halo_pin_edge : $halo_other}]
  set above [expr {[$inst getOrient] eq "MX" ? $halo_pin_edge : $halo_other}]
  lappend halo_boxes [list [expr {$x1 - $halo_other}] [expr {$y1 - $below}] [expr {$x2 + $halo_other}] [expr {$y2 + $above}]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [macro_box $inst] x1 y1 x2 y2
  foreach box $halo_boxes {
    lassign $box hx1 hy1 hx2 hy2
    if {$x1 < $hx2 - 0.01 && $x2 > $hx1 + 0.01 && $y1 < $hy2 - 0.01 && $y2 > $hy1 + 0.01} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in a macro halo"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro halos"
}

# PINS
set die [$block getDieArea]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set north_xs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {patterns edge layer} [list $west_ports west $side_pin_layer $east_ports east $side_pin_layer $north_ports north $north_pin_layer] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        set want_layer $layer
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no side"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set found [expr {$x < 1.0 ? "west" : ($x > $die_x2 - 1.0 ? "east" : ($y > $die_y2 - 1.0 ? "north" : "south"))}]
      if {$found ne $side || $layer ne $want_layer} {
        fail "port $name on the $found edge on $layer, not the $side edge on $want_layer"
      }
      if {$side eq "north"} {
        lappend north_xs $x
        if {$name eq $centre_port && abs($x - $die_x2 / 2) > 1.0} {
          fail [format "%s at x %.2f, not at the middle of the north edge (%.2f)" $name $x [expr {$die_x2 / 2}]]
        }
      }
    }
  }
}
if {[llength $north_xs]} {
  set span [expr {[tcl::mathfunc::max {*}$north_xs] - [tcl::mathfunc::min {*}$north_xs]}]
  if {$span > $north_pin_span} {
    fail [format "north pins span %.0f um, over %.0f" $span $north_pin_span]
  }
}

# SUPPLY LAYERS
# Rails on Metal1, straps on Metal5 and TopMetal1, nothing on TopMetal2.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1}} {
        fail "[$net getName] has wire on $layer"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "no $supply pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "$supply pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ROUTING LAYERS
if {$signal_layers ne "Metal2-Metal5" || $clock_layers ne "Metal2-Metal5"} {
  fail "signal layers $signal_layers and clock layers $clock_layers, not Metal2-Metal5"
}

# SCAN CHAINS
# Each chain runs from its scan input through SCD and Q to its scan output,
# within one clock domain, and ends on no first stage of a synchronizer.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
# Buffers, delay cells and inverters have one input A and an output X or Y.
proc repeater_output {master} {
  if {[llength [$master getMTerms]] > 5} {
    return ""
  }
  foreach pin {X Y} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return $pin
    }
  }
  return ""
}

proc scan_load {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} {
      return [$term getInst]
    }
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [$master findMTerm A] ne "NULL" && [repeater_output $master] ne ""} {
      set further [scan_load [[[$term getInst] findITerm [repeater_output $master]] getNet]]
      if {$further ne ""} {
        return $further
      }
    }
  }
  return ""
}
proc ports_behind {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [$master findMTerm A] ne "NULL" && [repeater_output $master] ne ""} {
      lappend ports {*}[ports_behind [[[$term getInst] findITerm [repeater_output $master]] getNet]]
    }
  }
  return $ports
}

if {$stage in {place final}} {
  set chained 0
  for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    set want_clock [expr {$chain == $apb_chain ? $apb_clock : $core_clock}]
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set length 0
    set last ""
    set inst [scan_load $net]
    while {$inst ne "" && $length < 200000} {
      incr length
      set last $inst
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne $want_clock} {
        fail "chain $chain: [$inst getName] is clocked from '$root', not $want_clock"
      }
      set net [[$inst findITerm Q] getNet]
      set inst [scan_load $net]
    }
    if {$length == 0} {
      fail "chain $chain is empty"
      continue
    }
    set ends [ports_behind $net]
    if {"$scan_out_port\[$chain\]" ni $ends} {
      fail "chain $chain ends at '$ends', not $scan_out_port\[$chain\]"
    }
    if {[string match $chain_end_barred [$last getName]]} {
      fail "chain $chain ends on [$last getName]"
    }
    incr chained $length
    puts "chain $chain: $length registers"
  }
  set scan_registers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr scan_registers
    }
  }
  if {$chained != $scan_registers} {
    fail "$chained registers on chains, of $scan_registers scan registers"
  }
}

# SCAN ENABLE TREE
# From the scan_en pin through buffers to every test enable, with no net
# over the Liberty fanout of 8 and no path deeper than a balanced tree needs,
# after placement and again on the final layout, behind every repair.
proc enable_tree {net depth} {
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    incr loads
    set output [repeater_output $master]
    if {[$master findMTerm A] ne "NULL" && $output ne ""} {
      enable_tree [[[$term getInst] findITerm $output] getNet] [expr {$depth + 1}]
    } elseif {[[$term getMTerm] getName] eq "SCE"} {
      incr ::enable_sinks
      set ::enable_depth [expr {max($::enable_depth, $depth)}]
    } else {
      fail "scan enable reaches [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {$loads > $::scan_enable_fanout} {
    incr ::enable_wide
  }
}
if {$stage in {place final}} {
  set enable_sinks 0
  set enable_depth 0
  set enable_wide 0
  enable_tree [[$block findBTerm $scan_enable_port] getNet] 0
  set test_enables 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
      incr test_enables
    }
  }
  set levels [expr {int(ceil(log($test_enables) / log($scan_enable_fanout)))}]
  puts "scan enable: $enable_sinks of $test_enables test enables, $enable_depth buffers deep"
  if {$enable_sinks != $test_enables} {
    fail "scan enable reaches $enable_sinks of $test_enables test enables"
  }
  if {$enable_wide} {
    fail "$enable_wide scan enable nets have more than $scan_enable_fanout loads"
  }
  if {$enable_depth > $levels + 2} {
    fail "scan enable is $enable_depth buffers deep, over the $levels levels of a tree and 2 port buffers"
  }
}

# FRONT-END PORT REGISTERS
# The register on each fe_ port, found through any buffers between, lies
# within the reach of its pin, measured from the pin's centre to the
# register's centre along both axes.
proc port_registers {net input} {
  set found {}
  foreach term [$net getITerms] {
    if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master findMTerm CLK] ne "NULL" && $pin eq ($input ? "D" : "Q")} {
      lappend found $inst
      continue
    }
    set output [repeater_output $master]
    if {$output eq "" || [$master findMTerm A] eq "NULL"} continue
    set further [$inst findITerm [expr {$input ? $output : "A"}]]
    if {[$further getNet] ne "NULL"} {
      lappend found {*}[port_registers [$further getNet] $input]
    }
  }
  return $found
}
if {$stage in {place final}} {
  set port_count 0
  set register_count 0
  set farthest {0.0 "" ""}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match $port_register_ports $port]} continue
    incr port_count
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set registers [expr {[$bterm getNet] eq "NULL" ? {} : [port_registers [$bterm getNet] $input]}]
    if {![llength $registers]} {
      fail "port $port reaches no register"
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    foreach inst $registers {
      incr register_count
      lassign [macro_box $inst] x1 y1 x2 y2
      set distance [expr {abs(($x1 + $x2) / 2 - $pin_x) + abs(($y1 + $y2) / 2 - $pin_y)}]
      if {$distance > [lindex $farthest 0]} {
        set farthest [list $distance [$inst getName] $port]
      }
      if {$distance > $port_register_reach} {
        fail [format "%s lies %.1f um from its pin %s, over %.0f" [$inst getName] $distance $port $port_register_reach]
      }
    }
  }
  if {!$port_count} {
    fail "no port matches $port_register_ports"
  }
  lassign $farthest distance name port
  puts [format "port registers: %d on %d %s ports, the farthest %.1f um from its pin (%s from %s)" \
    $register_count $port_count $port_register_ports $distance $name $port]
}

if {$faults} {
  puts "check_floorplan: $faults faults in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: $stage targets met in $::env(CHECK_DEF)"
