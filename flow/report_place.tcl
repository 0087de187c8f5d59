source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/10_repair_timing.odb
foreach file $liberty_files { read_liberty $file }
read_sdc constraints/ulse_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# endpoints by stage
# lane registers carry their stage as pNN_ in their names. The ring and frame-buffer macros are endpoints of
# their own, and other registers are grouped apart.
set groups {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  set master [get_property [get_cells $cell] ref_name]
  if {[regexp {(?:^|[./])p([0-9][0-9])_} $cell -> stage]} {
    set group "p$stage"
  } elseif {$master eq "fakeregfile_128x64"} {
    set group "ring macro inputs"
  } elseif {$master eq "fakeram_256x128"} {
    set group "frame-buffer macro inputs"
  } else {
    set group "other registers"
  }
  set slack [get_property $pin slack_max]
  if {$slack > 1e20} continue
  dict lappend groups $group [list $slack $pin]
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack > 1e20} continue
  dict lappend groups "output ports" [list $slack $port]
}

proc path_figures {endpoint} {
  set end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  set pins [[$end path] pins]
  while {[llength $pins] > 1 && [sta::is_clock [lindex $pins end]]} { set pins [lrange $pins 0 end-1] }
  set start [lindex $pins end]
  set start_cell [sta::Pin_instance $start]
  set depth 0
  set buffers 0
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin] || ![sta::Pin_is_driver $pin]} continue
    set cell [sta::Pin_instance $pin]
    if {$cell eq $start_cell} continue
    incr depth
    set liberty [sta::Instance_liberty_cell $cell]
    if {[$liberty is_buffer] || [$liberty is_inverter]} { incr buffers }
  }
  list [get_full_name $start] $depth $buffers [sta::time_sta_ui [$end data_arrival_time]]
}

set report [open $build_dir/place_timing.rpt w]
puts $report [format "worst slack %.1f ps, total negative slack %.1f ps (setup, SS, placed, ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""
puts $report [format "%-26s %9s %9s %10s %6s  %s" group endpoints failing tns worst "worst path: start -> end, cells (of them buffers and inverters), arrival"]
foreach group [lsort [dict keys $groups]] {
  set entries [lsort -real -index 0 [dict get $groups $group]]
  set tns 0.0
  set failing 0
  foreach entry $entries {
    if {[lindex $entry 0] < 0} { set tns [expr {$tns + [lindex $entry 0]}]; incr failing }
  }
  lassign [lindex $entries 0] worst endpoint
  lassign [path_figures $endpoint] start depth buffers arrival
  puts $report [format "%-26s %9d %9d %10.1f %6.1f  %s -> %s, %d (%d), %.1f ps" $group [llength $entries] $failing \
    $tns $worst $start [get_full_name $endpoint] $depth $buffers $arrival]
}
puts $report ""

# registers outside the lane pipeline, by name
set names {}
foreach entry [dict get $groups "other registers"] {
  lassign $entry slack pin
  set name [get_full_name $pin]
  set base [regsub {\[[0-9]+\]$} [regsub {\$.*} [lindex [split [string range $name 0 [expr {[string last / $name] - 1}]] .] end] {}] {}]
  if {![dict exists $names $base] || $slack < [lindex [dict get $names $base] 0]} { dict set names $base [list $slack $pin] }
}
puts $report "worst registers outside the lane pipeline, by name"
foreach entry [lrange [lsort -real -index 1 [lmap {base entry} $names { list $base [lindex $entry 0] [lindex $entry 1] }]] 0 9] {
  lassign $entry base slack endpoint
  lassign [path_figures $endpoint] start depth buffers arrival
  puts $report [format "  %-24s %6.1f  %s -> %s, %d (%d), %.1f ps" $base $slack $start [get_full_name $endpoint] $depth $buffers $arrival]
}
puts $report ""
close $report

# crossings take one clk_core period
report_checks -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_cfg] >> $build_dir/place_timing.rpt
report_checks -path_delay max -from [get_clocks clk_cfg] -to [get_clocks clk_core] >> $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout} >> $build_dir/place_timing.rpt
puts [exec cat $build_dir/place_timing.rpt]
