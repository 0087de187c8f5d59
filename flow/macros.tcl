set build_dir $::env(BUILD_DIR)
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_y1 - $core_y0}]

# lanes
source [file join [file dirname [info script]] lanes.tcl]
set lane_macros [lane_macros $block]
set lanes [dict size $lane_macros]
dict for {lane macros} $lane_macros {
  set frame_buffers($lane) [dict get $macros frame_buffers]
  set ring_banks($lane) [dict get $macros ring_banks]
  puts "lane $lane: frame buffers $frame_buffers($lane), ring banks $ring_banks($lane)"
}

# grid
set site_width 0.054
set row_height 0.27
proc on_sites {x} { expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width} }
proc on_rows {y} { expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height} }

# pairs
# the macros' pins lie on their west edge. the west macro of a pair is mirrored so that the two pin edges face
# each other across a shared channel. the placement returns the east edge of the pair.
proc place_pair {names west_x y gap} {
  set west [$::block findInst [lindex $names 0]]
  set east [$::block findInst [lindex $names 1]]
  set width [expr {double([[$west getMaster] getWidth]) / $::dbu}]
  set east_x [on_sites [expr {$west_x + $width + $gap}]]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
  $west setPlacementStatus LOCKED
  $east setPlacementStatus LOCKED
  expr {double([[$east getBBox] xMax]) / $::dbu}
}

set frame_buffer_height 84.0
set ring_width 8.36
set ring_height 33.6
set two_rows_height 172.0

# frame-buffer wall
# with two rows the lanes of the north half share the north band and the others the south band, else all pairs
# line the north edge. Pairs stand back to back, one site apart, because the macros' M4 obstructions need
# 0.024 um between them.
set west_channel 20.52
set pin_channel 8.1
set back_gap 0.054
set wall_x [on_sites [expr {$core_x0 + $west_channel}]]
set north_y [on_rows [expr {$core_y1 - $frame_buffer_height}]]
set north_lanes [expr {$core_height >= $two_rows_height ? ($lanes + 1) / 2 : $lanes}]
set next_x(north) $wall_x
set next_x(south) $wall_x
for {set lane 0} {$lane < $lanes} {incr lane} {
  set band [expr {$lane < $north_lanes ? "north" : "south"}]
  set y [expr {$band eq "north" ? $north_y : $core_y0}]
  set east_edge [place_pair $frame_buffers($lane) $next_x($band) $y $pin_channel]
  set next_x($band) [on_sites [expr {$east_edge + $back_gap + $site_width - 1e-6}]]
}

# ring banks
# each lane's pair sits at the east end of its stripe, centred in it, with the read-add-write and drain logic in
# the gap and the output registers in the east channel.
set east_channel 18.36
set ring_gap 18.36
set stripe_height [expr {$core_height / $lanes}]
set ring_west_x [on_sites [expr {$core_x1 - $east_channel - 2 * $ring_width - $ring_gap}]]

# the ring pair keeps the three-lane pair's place against the tracks and the M5 straps, whose pattern repeats
# every 10.8 um. At two other places the router landed vias on the memories' M4 pins that broke spacing and
# end-of-line rules against the memories' own supply pins, up to 1,231 violations along one pin edge of every pair.
set ring_period 10.8
set ring_phase 9.072
set ring_west_x [expr {floor(($ring_west_x - $ring_phase) / $ring_period + 1e-6) * $ring_period + $ring_phase}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [on_rows [expr {$core_y1 - ($lane + 0.5) * $stripe_height - $ring_height / 2}]]
  place_pair $ring_banks($lane) $ring_west_x $y $ring_gap
}

# overlaps
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macros [$first getName] and [$second getName] overlap; the core is too narrow for this arrangement"
    }
  }
}

# keep-outs at the pin edges
# a soft blockage along each pin edge keeps the placer's logic out, so that hold buffers for the macro inputs
# find room there later. Legalisation and repair may still use it.
set pin_edge_keepout 2.16
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round($pin_edge_keepout * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round($pin_edge_keepout * $dbu)}]
    set x1 [$box xMin]
  }
  set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setSoft
}

write_db $build_dir/2_macros.odb
write_def $build_dir/2_macros.def
