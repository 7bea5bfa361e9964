source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/scan.tcl
flow_aim_at_signoff $pin_placement_share $pin_placement_coupling

# SYNTHESIS BUFFERS
# Placement builds its own buffer trees.
remove_buffers

# CORE SIZE
# Cells count with the area of their scan twins, and macros count too.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_width / $core_aspect}]
}

# The macro rows set a least width: the middle of the north edge, where the
# clock pin stands, must lie clear of the window pair P0 and its halo.
set window_master_width [expr {double([[[ord::get_db] findMaster $window_master] getWidth]) / $dbu}]
set small_master_width [expr {double([[[ord::get_db] findMaster $small_master] getWidth]) / $dbu}]
set least_width [expr {max(2 * ($small_master_width + $group_gap + $window_master_width + $halo_other), \
  $small_master_width + $group_gap + 2 * $window_master_width + $north_pin_span)}]
if {$core_width < $least_width} {
  puts [format "Floorplan: the macro rows need a core of %.0f um, wider than %.0f um at the utilization" $least_width $core_width]
  set core_width $least_width
  set core_height [expr {$core_width / $core_aspect}]
}
# A frozen core is a whole number of sites and rows, which floating point
# may put a hair above the next one, so the snap allows for that.
set snap_tolerance 1e-6
set core_width [expr {ceil($core_width / $site_width - $snap_tolerance) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - $snap_tolerance) * $row_height}]
puts [format "Floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set core_x $core_margin_x
set core_y $core_margin_y
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Vertical layers on the site grid and horizontal ones on the rows' grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SCAN REGISTERS
swap_scan_registers

# MACROS
# Windows by station number, replicas by interferer number, and the kernel.
proc number_in {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name -> number]} {
      return $number
    }
  }
  return ""
}
set windows {}
set replicas {}
set kernel {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $window_master && [number_in $name $window_station_patterns] ne ""} {
    dict set windows [number_in $name $window_station_patterns] $inst
  } elseif {$master eq $small_master && [regexp $kernel_pattern $name]} {
    lappend kernel $inst
  } elseif {$master eq $small_master && [number_in $name $replica_number_patterns] ne ""} {
    dict set replicas [number_in $name $replica_number_patterns] $inst
  }
}
if {[dict size $windows] != 8 || [dict size $replicas] != 2 || [llength $kernel] != 1} {
  error "Floorplan: found [dict size $windows] window, [dict size $replicas] replica and [llength $kernel] kernel macros, expected 8, 2 and 1"
}
set kernel [lindex $kernel 0]

proc micron {value} {
  return [expr {double($value) / $::dbu}]
}
set window_width [micron [[[dict get $windows 0] getMaster] getWidth]]
set small_width [micron [[$kernel getMaster] getWidth]]
set macro_height [micron [[$kernel getMaster] getHeight]]

# Each edge row stands flush with the core's edge, and the outer macro of a
# pair faces in. The inner one faces the same channel or turns to the core.
if {$inner_macro_faces ni {channel core}} {
  error "Floorplan: inner_macro_faces is $inner_macro_faces, not channel or core"
}
set north_inner [expr {$inner_macro_faces eq "channel" ? "MX" : "R0"}]
set south_inner [expr {$inner_macro_faces eq "channel" ? "R0" : "MX"}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set core_middle [expr {$core_x + $core_width / 2.0}]
set north_outer_y [expr {$core_top - $macro_height}]
set north_inner_y [expr {$north_outer_y - $pair_channel - $macro_height}]
set south_outer_y $core_y
set south_inner_y [expr {$core_y + $macro_height + $pair_channel}]

set replica_x $core_x
set p0_east_least [expr {$replica_x + $small_width + $group_gap + $window_width}]
set p0_east [expr {max($core_middle - $north_pin_span / 2.0, $p0_east_least)}]
set p0_x [expr {$p0_east - $window_width}]
set p1_x [expr {$core_right - $window_width}]
set p2_x $core_x
set p3_x [expr {$core_right - $window_width}]
set kernel_x [expr {$core_middle - $small_width / 2.0}]

proc snap_x {x} {
  return [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
}

# name x y orientation, for the outer macro first
set placements {}
lassign [dict get $pair_stations P0] outer inner
lappend placements [dict get $windows $outer] $p0_x $north_outer_y R0
lappend placements [dict get $windows $inner] $p0_x $north_inner_y $north_inner
lassign [dict get $pair_stations P1] outer inner
lappend placements [dict get $windows $outer] $p1_x $north_outer_y R0
lappend placements [dict get $windows $inner] $p1_x $north_inner_y $north_inner
lassign [dict get $pair_stations P2] inner outer
lappend placements [dict get $windows $outer] $p2_x $south_outer_y MX
lappend placements [dict get $windows $inner] $p2_x $south_inner_y $south_inner
lassign [dict get $pair_stations P3] inner outer
lappend placements [dict get $windows $outer] $p3_x $south_outer_y MX
lappend placements [dict get $windows $inner] $p3_x $south_inner_y $south_inner
lappend placements [dict get $replicas 0] $replica_x $north_outer_y R0
lappend placements [dict get $replicas 1] $replica_x $north_inner_y $north_inner
lappend placements $kernel $kernel_x $south_outer_y MX

# lower and upper macro of each pair, west to east along the north row first
set pairs [list [dict get $replicas 1] [dict get $replicas 0]]
foreach pair {P0 P1} {
  lassign [dict get $pair_stations $pair] outer inner
  lappend pairs [dict get $windows $inner] [dict get $windows $outer]
}
foreach pair {P2 P3} {
  lassign [dict get $pair_stations $pair] inner outer
  lappend pairs [dict get $windows $outer] [dict get $windows $inner]
}

foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# HALOS
# Rows stop short of every macro edge, and hard keep-outs widen the gap on
# the pin edge: the bottom edge of an upright macro and the top edge of a
# mirrored one.
cut_rows -halo_width_x $halo_other -halo_width_y $halo_other
set core_box [list $core_x $core_y $core_right $core_top]
proc clip_to_core {x1 y1 x2 y2} {
  lassign $::core_box cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}
foreach {inst x y orientation} $placements {
  set box [$inst getBBox]
  set x1 [micron [$box xMin]]
  set y1 [micron [$box yMin]]
  set x2 [micron [$box xMax]]
  set y2 [micron [$box yMax]]
  set below [expr {$orientation eq "R0" ? $halo_pin_edge : $halo_other}]
  set above [expr {$orientation eq "MX" ? $halo_pin_edge : $halo_other}]
  create_blockage -inst [$inst getName] -region [clip_to_core \
    [expr {$x1 - $halo_other}] [expr {$y1 - $below}] [expr {$x2 + $halo_other}] [expr {$y2 + $above}]]
}

# CHANNEL MOUTHS
# Soft keep-outs at both ends of each pair's channel leave room for the wires
# that enter it; repair buffers may still go there. The channel ends at the
# halos, which are wider where a pin edge faces it.
foreach {lower upper} $pairs {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set pair_west [micron [$lower_box xMin]]
  set pair_east [micron [$lower_box xMax]]
  set lower_halo [expr {[$lower getOrient] eq "MX" ? $halo_pin_edge : $halo_other}]
  set upper_halo [expr {[$upper getOrient] eq "R0" ? $halo_pin_edge : $halo_other}]
  set channel_bottom [expr {[micron [$lower_box yMax]] + $lower_halo}]
  set channel_top [expr {[micron [$upper_box yMin]] - $upper_halo}]
  foreach {x1 x2} [list \
    [expr {$pair_west - $halo_other}] [expr {$pair_west + $mouth_length}] \
    [expr {$pair_east - $mouth_length}] [expr {$pair_east + $halo_other}]] {
    create_blockage -soft -region [clip_to_core $x1 $channel_bottom $x2 $channel_top]
  }
}

# PINS
# The north span lies between the window pairs P0 and P1 and holds the clock
# pin at the centre of the edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}
set die_middle [expr {$die_width / 2.0}]
set span_west [expr {max($die_middle - $north_pin_span / 2.0, [snap_x $p0_east] + $halo_other)}]
set span_east [expr {min($span_west + $north_pin_span, [snap_x $p1_x] - $halo_other)}]
set side_middle [expr {$die_height / 2.0}]
set side_low [expr {$side_middle - $side_pin_span / 2.0}]
set side_high [expr {$side_middle + $side_pin_span / 2.0}]
set centre_names [port_names $centre_port]
set north_names [lsearch -all -inline -not -exact [port_names $north_ports] $centre_port]

place_pin -pin_name $centre_port -layer $north_pin_layer \
  -location [list [snap_x $die_middle] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names $north_names -region top:$span_west-$span_east
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$side_low-$side_high
place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer

# POWER GRID
source flow/pdn.tcl

# SAVE
report_ties
report_design_area
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
