# worst slack over scenes
proc worst_slack_of {side scenes} {
  set worst Inf
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay $side -scenes $scene] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

# figures of a stage, into STAGE.rpt
# hold is the worst of both modes at a corner. Cells leave out taps, fill and macros, and utilisation counts
# taps and macros as sign-off does.
proc report_stage {stage start {overflow -} {violations -}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set line [format "%-16s wns %6.1f tns %8.1f hold_ss %6.1f hold_ff %6.1f overflow %s drc %s cells %d utilisation %.1f%% slvt %.1f%% time %d s" \
    $stage [worst_slack_of max ss] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [worst_slack_of min {ss shift_ss}] [worst_slack_of min {ff shift_ff}] $overflow $violations \
    $cells [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}] [expr {[clock seconds] - $start}]]
  set report [open $::build_dir/$stage.rpt w]
  puts $report $line
  close $report
  puts $line
}
