source flow/settings/floorplan.tcl
set flow $::env(LAYOUT_FLOW)
set stage $::env(LAYOUT_STAGE)
set prefix $::env(LAYOUT_FIGURES)

proc fail {text} {
  puts "layout_figures: $text"
  exit 1
}
proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

set databases {floorplan 1_floorplan place 2_place groute 4_1_groute}
if {![dict exists $databases $stage]} {
  fail "stage '$stage' is not floorplan, place or groute"
}
set database $flow/[dict get $databases $stage].odb
need_file $database
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set figures {}
proc figure {name value} {
  lappend ::figures [join [list $::stage $name $value] \t]
}

# FLOORPLAN CELLS
# Cells added after the floorplan are found against this list.
set cells_file $prefix.floorplan_cells
if {$stage eq "floorplan"} {
  set out [open $cells_file w]
  foreach inst [$block getInsts] {
    puts $out [$inst getName]
  }
  close $out
  puts "layout_figures: [llength [$block getInsts]] floorplan cells in $cells_file"
  exit 0
}

# PAIRS
# Two macros with the same x span in one half of the core form a pair; the
# channel lies between them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros in $database, not 11"
}
set core [box_um [$block getCoreArea]]
set core_middle_y [expr {([lindex $core 1] + [lindex $core 3]) / 2}]

proc pair_name {insts} {
  foreach inst $insts {
    foreach pattern $::window_station_patterns {
      if {[regexp $pattern [$inst getName] -> station]} {
        dict for {pair stations} $::pair_stations {
          if {$station in $stations} {
            return $pair
          }
        }
      }
    }
  }
  return replicas
}

set pairs {}
foreach lower $macros {
  lassign [box_um [$lower getBBox]] x1 y1 x2 y2
  foreach upper $macros {
    lassign [box_um [$upper getBBox]] ux1 uy1 ux2 uy2
    set same_half [expr {($y1 > $core_middle_y) == ($uy1 > $core_middle_y)}]
    if {$upper ne $lower && $same_half && abs($ux1 - $x1) < 0.01 && abs($ux2 - $x2) < 0.01 && $uy1 > $y2} {
      dict set pairs [pair_name [list $lower $upper]] [list $x1 $y2 $x2 $uy1 $x1 $y1 $x2 $uy2]
    }
  }
}
if {[lsort [dict keys $pairs]] ne {P0 P1 P2 P3 replicas}} {
  fail "pairs found: [lsort [dict keys $pairs]], not P0 to P3 and the replicas"
}
dict for {pair boxes} $pairs {
  lassign $boxes cx1 cy1 cx2 cy2
  figure "channel height $pair (um)" [format %.2f [expr {$cy2 - $cy1}]]
}

# TERMINALS
proc term_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    lappend points [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  }
  foreach bterm [$net getBTerms] {
    lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
    lappend points [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  }
  return $points
}
proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
set nets [signal_nets]

# A net leaves a channel when it has a pin in the channel and one outside the
# pair; only the channel's mouths lead out, because only Metal5 crosses the
# macros and it runs east to west. Macro pins lie on the channel's edge.
set leaving 0
foreach net $nets {
  set points [term_points $net]
  foreach {pair boxes} $pairs {
    lassign $boxes cx1 cy1 cx2 cy2 px1 py1 px2 py2
    set inside 0
    set outside 0
    foreach {x y} $points {
      if {$x >= $cx1 && $x <= $cx2 && $y >= $cy1 - 1.0 && $y <= $cy2 + 1.0} {
        set inside 1
      } elseif {$x < $px1 || $x > $px2 || $y < $py1 || $y > $py2} {
        set outside 1
      }
    }
    if {$inside && $outside} {
      incr leaving
      break
    }
  }
}
figure "nets with pins in a channel and outside its pair" $leaving

# SRAM NETS
# The clock reaches the macros' A_CLK on a plain net until the tree is built,
# so that pin is left out.
proc sram_nets {} {
  set nets {}
  foreach net $::nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "A_CLK"} {
        dict set nets $net 1
        break
      }
    }
  }
  return $nets
}
set srams [sram_nets]
if {![dict size $srams]} {
  fail "no signal net reaches an SRAM"
}
proc top_twenty {lengths label} {
  set ranked [lsort -real -decreasing -index 1 $lengths]
  set top [lrange $ranked 0 19]
  set total 0.0
  set out [open $::prefix.${::stage}_sram_nets w]
  foreach entry $top {
    lassign $entry name length
    set total [expr {$total + $length}]
    puts $out [format "%10.1f  %s" $length $name]
  }
  close $out
  figure "longest SRAM net, $label (um)" [format %.1f [lindex $top 0 1]]
  figure "20th longest SRAM net, $label (um)" [format %.1f [lindex $top end 1]]
  figure "20 longest SRAM nets, $label (um)" [format %.1f $total]
}

if {$stage eq "place"} {
  set lengths {}
  foreach net [dict keys $srams] {
    set xs {}
    set ys {}
    foreach {x y} [term_points $net] {
      lappend xs $x
      lappend ys $y
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend lengths [list [$net getName] $hpwl]
  }
  top_twenty $lengths "half perimeter"
}

# GUIDES
# A guide is one gcell wide across its layer's direction, so its length runs
# from the first gcell's centre to the last. A net passes a mouth when a
# guide enters the channel, kept a gcell clear of the macros, and another
# reaches out of the pair, grown by a gcell.
if {$stage eq "groute"} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    fail "$database has no gcell grid"
  }
  set grid_x [$grid getGridX]
  set gcell [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]
  set guide_length 0.0
  set unguided 0
  set mouth_nets 0
  set mouths {}
  dict for {pair boxes} $pairs {
    dict set mouths $pair 0
  }
  set sram_lengths {}
  foreach net $nets {
    set boxes {}
    set length 0.0
    foreach guide [$net getGuides] {
      lassign [box_um [$guide getBox]] x1 y1 x2 y2
      lappend boxes $x1 $y1 $x2 $y2
      set length [expr {$length + abs(($x2 - $x1) - ($y2 - $y1))}]
    }
    if {![llength $boxes]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unguided
      }
      continue
    }
    set guide_length [expr {$guide_length + $length}]
    if {[dict exists $srams $net]} {
      lappend sram_lengths [list [$net getName] $length]
    }
    set passes 0
    dict for {pair pair_boxes} $pairs {
      lassign $pair_boxes cx1 cy1 cx2 cy2 px1 py1 px2 py2
      set inside 0
      set outside 0
      foreach {x1 y1 x2 y2} $boxes {
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 - $gcell && $y2 > $cy1 + $gcell} {
          set inside 1
        }
        if {$x1 < $px1 - $gcell || $x2 > $px2 + $gcell || $y1 < $py1 - $gcell || $y2 > $py2 + $gcell} {
          set outside 1
        }
      }
      if {$inside && $outside} {
        dict incr mouths $pair
        set passes 1
      }
    }
    incr mouth_nets $passes
  }
  if {$guide_length == 0.0} {
    fail "$database holds no global route guides"
  }
  figure "nets through a channel mouth" $mouth_nets
  dict for {pair count} $mouths {
    figure "nets through a channel mouth, $pair" $count
  }
  figure "nets with pins apart and no guide" $unguided
  figure "guide length of all nets (mm)" [format %.1f [expr {$guide_length / 1000}]]
  top_twenty $sram_lengths "guides"
}

# REPAIR BUFFERS
# Buffers, inverters and delay cells placed since the floorplan, other than
# the clock tree, the scan enable tree and the port buffers.
need_file $cells_file
set in_floorplan {}
set file [open $cells_file]
foreach name [split [read $file] \n] {
  dict set in_floorplan $name 1
}
close $file
proc repeater_output {master} {
  if {[llength [$master getMTerms]] > 5 || [$master findMTerm A] eq "NULL"} {
    return ""
  }
  foreach pin {X Y} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return $pin
    }
  }
  return ""
}
set enable_tree {}
proc follow_enable {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [repeater_output [$inst getMaster]]
    if {[$iterm isInputSignal] && $output ne ""} {
      dict set ::enable_tree [$inst getName] 1
      follow_enable [[$inst findITerm $output] getNet]
    }
  }
}
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  fail "no $scan_enable_port port"
}
follow_enable [$enable_port getNet]

set repair_buffers 0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $in_floorplan [$inst getName]] || [dict exists $enable_tree [$inst getName]]} continue
  set output [repeater_output $master]
  if {$output eq ""} continue
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm $output] getNet]
  if {$out_net eq "NULL" || $in_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} continue
  if {[llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} continue
  incr repair_buffers
}
figure "repair buffers since the floorplan" $repair_buffers
figure "cells" $cells
figure "cell area (um2)" [format %.0f $cell_area]

# FLOW REPORTS
# Worst slacks from the stage's endpoint reports, total from its log.
proc worst_slack {report} {
  need_file $report
  set worst ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> endpoint slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    } elseif {![regexp {^(|(max_delay/setup|min_delay/hold) group .+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$} $line]} {
      fail "unparsed line in $report: $line"
    }
  }
  close $file
  if {$worst eq ""} {
    fail "no endpoint in $report"
  }
  return $worst
}
lassign [worst_slack $flow/reports/[dict get {place place_endpoints groute groute_endpoints} $stage].rpt] slack endpoint
figure "worst setup (ns)" $slack
figure "worst setup endpoint" $endpoint
if {$stage eq "groute"} {
  lassign [worst_slack $flow/reports/groute_hold_endpoints.rpt] slack endpoint
  figure "worst hold (ns)" $slack
}

set log $flow/logs/[dict get {place 2_place groute 4_1_groute} $stage].log
need_file $log
set total ""
set file [open $log]
foreach line [split [read $file] \n] {
  regexp {^tns max (-?[0-9.]+)$} $line -> total
}
close $file
if {$total eq ""} {
  fail "no total negative slack in $log"
}
figure "total negative setup slack (ns)" $total

# OVERFLOW
# Gcells over the router's adjusted capacity, before and after the repairs
# on global routes, from its congestion reports.
if {$stage eq "groute"} {
  foreach {name label} {congestion "before repair" congestion_repaired "after repair"} {
    set path $flow/reports/$name.rpt
    need_file $path
    set entries 0
    set values 0
    set tracks 0
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[string match "violation type: *" $line]} {
        incr entries
      } elseif {[regexp {^\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> over]} {
        incr values
        incr tracks $over
      } elseif {![regexp {^(|\s+srcs: .*|\s+bbox = .*)$} $line]} {
        fail "unparsed line in $path: $line"
      }
    }
    close $file
    if {$entries != $values} {
      fail "$path has $entries entries and $values capacity lines"
    }
    figure "congested gcells, $label" $entries
    figure "tracks over capacity, $label" $tracks
  }
}

set out [open $prefix.$stage w]
puts $out [join $figures \n]
close $out
puts [join $figures \n]
