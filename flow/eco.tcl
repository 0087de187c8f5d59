set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/14_detail_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [extract_layout $build_dir/14_detail_route.def $build_dir/15_eco_before.spef]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# extracted timing
set setup_slack [worst_slack_of max {ss ff shift_ss shift_ff}]
set hold_slack [worst_slack_of min {ss ff shift_ss shift_ff}]
puts [format "routed design: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# hold target
# a top that times this block flat reads its hold 4 to 6 ps worse than the block alone, so the block keeps 10 ps.
# One more ps covers the memories' write-data inputs, which this extraction reads 0.6 ps better than sign-off at ff.
set hold_target 11
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]

# pins and places of every net, to find the nets whose wires a repair outdates
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}

if {$setup_slack >= 0 && $hold_slack >= $hold_target} {
  puts "eco: setup holds and hold keeps $hold_target ps in either mode at ss and ff, so the routed design is kept as it is"
  set drc_file $build_dir/14_detail_route_drc.rpt
} else {
  set pins_before [net_pins]

  # repair on extracted wires
  # new and changed cells take the global router's estimates, every other net keeps its extraction
  global_route -start_incremental
  if {$setup_slack < 0} { repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_remap }
  repair_hold -hold_margin $hold_target -setup_margin 20 {*}$hold_options
  detailed_placement
  check_placement -verbose

  # nets whose pins changed or moved lose their wires, and the router lays them anew
  set outdated 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr outdated
  }
  puts "eco: $outdated nets to route again"
  global_route -end_incremental
  set drc_file $build_dir/15_eco_drc.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_file
}
set drc_report [open $drc_file]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report

write_db $build_dir/15_eco.odb
write_def $build_dir/15_eco.def
read_spef [extract_layout $build_dir/15_eco.def $build_dir/15_eco.spef]
report_stage 15_eco $start - $violations
