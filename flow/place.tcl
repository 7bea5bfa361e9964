source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/scan.tcl
set reports $::env(FLOW_REPORTS)

# FRONT-END PORT REGISTERS
# Each register on an fe_ port is fixed beside its pin before the first
# placement, in the free place nearest the pin within a strip along the west
# edge of the core. Placement, repair and the later stages build around it.
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set found {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [[$term getMTerm] getName] in {D Q}} {
          lappend found $inst
        } elseif {[llength [$master getMTerms]] <= 5 && [$master findMTerm A] ne "NULL"} {
          foreach pin [expr {$input ? "X Y" : "A"}] {
            if {[$master findMTerm $pin] ne "NULL"} {
              lappend next [[$inst findITerm $pin] getNet]
            }
          }
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $found
}

set core [$block getCoreArea]
set strip_end [expr {[$core xMin] + round($port_register_strip * $dbu)}]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$core xMin]} {
    dict set free $row [$box xMin]
  }
}

set pending {}
foreach bterm [$block getBTerms] {
  if {![string match $port_register_ports [$bterm getName]]} continue
  set registers [port_registers $bterm]
  if {![llength $registers]} {
    error "Port registers: no register on [$bterm getName]"
  }
  set pin [$bterm getBBox]
  foreach inst $registers {
    lappend pending [list $inst [$bterm getName] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
}

# Registers take their places from the middle of their pins outwards, so
# that the crowded middle keeps the rows beside its pins. Taken in pin order,
# the last register of a crowded group landed 50.3 um from its pin.
set pin_ys [lsort -integer [lmap item $pending { lindex $item 3 }]]
set pin_middle [lindex $pin_ys [expr {[llength $pin_ys] / 2}]]
set order [lsort -integer -index 1 [lmap item $pending { list $item [expr {abs([lindex $item 3] - $pin_middle)}] }]]
set farthest 0.0
foreach item [lmap entry $order { lindex $entry 0 }] {
  lassign $item inst port pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row x} $free {
    set box [$row getBBox]
    if {$x + $width > $strip_end} continue
    set blocked 0
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$x < $x2 && $x + $width > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row $x]
    }
  }
  if {![llength $best]} {
    error "Port registers: no free place in the strip for [$inst getName]"
  }
  lassign $best distance row x
  set reach [expr {double($distance) / $dbu}]
  if {$reach > $port_register_reach} {
    error [format "Port registers: %s would lie %.1f um from %s, over %.0f" [$inst getName] $reach $port $port_register_reach]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict set free $row [expr {$x + $width + round($port_register_gap * $dbu)}]
  set farthest [expr {max($farthest, $reach)}]
}
puts [format "Port registers: %d fixed beside the %s pins, the farthest %.1f um from its pin" [llength $pending] $port_register_ports $farthest]

# RESET SYNCHRONIZER
# The core reset's synchronizer and its bypass multiplexer stand fixed in the
# row through the middle of the core, about as far from every region.
lassign [reset_synchronizer $reset_sync_pattern] sync_register sync_net sync_cells
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle_y && $middle_y < [$box yMax] && [$box xMin] <= $middle_x && $middle_x < [$box xMax]} {
    set middle_row $row
  }
}
if {$middle_row eq ""} {
  error "Reset: no row runs through the middle of the core"
}
set row_box [$middle_row getBBox]
set site_width_dbu [[$middle_row getSite] getWidth]
set x [expr {$middle_x - ($middle_x - [$row_box xMin]) % $site_width_dbu}]
foreach inst $sync_cells {
  $inst setOrient [$middle_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  incr x [expr {[[$inst getMaster] getWidth] + $site_width_dbu}]
}
puts "Reset: [join [lmap inst $sync_cells { $inst getName }] {, }] fixed at the middle of the core"

# FIRST PLACEMENT
# A placement by wire length alone gives the registers' places for the chains,
# the trees and the ties.
flow_global_placement $place_density $place_seed
stitch_scan_chains
build_scan_enable_tree [[$block findBTerm $scan_enable_port] getNet]

# TIES
tie_at_loads $tie_fanout $tie_span

# RESET AND SCAN MODE TREES
# Built before the timing-driven placement, so that their buffers find
# their places with the rest. The clock tree stage builds them again once
# the loads have their final places.
build_reset_trees
build_scan_mode_tree

# PORT BUFFERS
# Every port that switches meets a buffer of its own beside its pin.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
flow_global_placement $place_density $place_seed -timing_driven -incremental

# REPAIR
# Wide nets other than the trees above get their buffers here.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_layout_nets {estimate_parasitics -placement}
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} > $reports/place_paths.rpt
flow_failing_paths slow $reports/place_failing.tsv
report_wns -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
