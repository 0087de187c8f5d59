set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_macros.odb

# rows and taps
# rows stop a halo short of every macro. The kit wants a tap within 30 um of every cell. At a distance of 25 no
# point of a row is farther than 25 um from a tap in the same row, and every row piece, however short, is closed
# by taps at both ends.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0.54 -halo_width_y 0.27

# short rows
# tapcell drops row pieces that it cannot fit, so every row is held to its taps here
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set untapped 0
set longest_gap 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set xs [expr {[dict exists $taps_by_row $y] ? [lsort -integer [dict get $taps_by_row $y]] : {}}]
  set inside [lmap x $xs { if {$x >= [$box xMin] && $x <= [$box xMax]} { set x } else continue }]
  if {![llength $inside]} { incr untapped; continue }
  set gaps [list [expr {[lindex $inside 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $inside end]}]]
  foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] { lappend gaps [expr {($b - $a) / 2}] }
  set longest_gap [expr {max($longest_gap, [tcl::mathfunc::max {*}$gaps])}]
}
puts [format "rows %d, rows without a tap %d, farthest point from a tap in its row %.2f um" \
  [llength [$block getRows]] $untapped [expr {double($longest_gap) / $dbu}]]
if {$untapped} { error "$untapped rows have no tap" }

write_db $build_dir/3_taps.odb
write_def $build_dir/3_taps.def
