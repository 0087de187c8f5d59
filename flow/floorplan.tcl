source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)

foreach file $lef_files { read_lef $file }
foreach file $liberty_files { read_liberty $file }
read_verilog $build_dir/synth.v
link_design ulse
read_sdc constraints/ulse_func.sdc

# area by query
# every flip-flop becomes a scan flop after the floorplan, so it is counted at the area of SDFHx1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
set scan_flop_area [master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} { dict set flops [$inst getName] 1 }
}
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[dict exists $flops [$inst getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# outline
# the die is 3:2 and the core inside it holds cells and macros at 63%. the core height is rounded up to whole
# rows and its width to whole sites.
set utilisation 0.63
set margin 2.16
set row_height 0.27
set site_width 0.054
set core_needed [expr {($cell_area + $macro_area) / $utilisation}]
set die_height [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * (4.0 * $margin * $margin - $core_needed))) / 3.0}]
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {int(ceil((1.5 * $die_height - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# routing layers
# M1 holds only the cells' pins and rails, and M8 and M9 belong to the chip's grid.
set_routing_layers -signal M2-M7

# frame-buffer case
# two rows of frame-buffer macros need two macro heights and a channel, else they go in one row.
set two_rows_height 172.0
if {$core_height >= $two_rows_height} {
  set case "two frame-buffer rows, west wall in a north and a south band"
} else {
  set case "one frame-buffer row along the north edge"
}

set report [open $build_dir/1_floorplan.rpt w]
puts $report [format "flip-flops %d at %.4f um2" $flop_count $scan_flop_area]
puts $report [format "cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "utilisation %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "frame buffers: $case (core height [format %.2f $core_height] um, two rows need $two_rows_height)"
close $report
puts [exec cat $build_dir/1_floorplan.rpt]

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
