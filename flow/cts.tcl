set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/10_repair_timing.odb
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# every port that switches gets a buffer of its own. scan_en keeps the tree that repair built for it.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# macro clock pins
# the tree builder would give the memories a tree of their own, clocked well apart from the registers, so
# their clock pins come off the clock until the register tree stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# trees
clock_tree_synthesis {*}$::env(CTS_ARGS)

# ungated leaves of the core tree
proc clock_port {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0
}
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set registers [lmap iterm [$net getITerms] { if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set iterm } else continue }]
  if {[llength $registers] && [clock_port $net] eq "clk_core"} { lappend leaf_buffers [$driver getInst] }
}

# macros on the register tree
# each memory gets a buffer of its own beside its clock pins, large because a memory clock pin loads like some
# fifty register clock pins. A ring macro's buffer hangs on the net of the nearest leaf buffer. A frame-buffer
# macro's hangs two levels higher, since its inputs need about 40 ps of hold at FF and come straight from
# registers; that clocks it up to 30 ps ahead of them, and its stages keep over 200 ps of setup at SS.
set macro_clock_levels {fakeram_256x128 2 fakeregfile_128x64 0}
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set index 0
dict for {macro pins} $macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance Inf
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_distance < $distance} {
      set distance $leaf_distance
      set nearest $leaf
    }
  }
  set levels [dict get $macro_clock_levels [[$macro getMaster] getName]]
  set clock_net [tree_net_above [[$nearest findITerm A] getNet] $levels]
  foreach iterm $pins { $iterm connect $clock_net }
  set cell [expr {[llength $pins] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set load_pins [lmap iterm $pins { get_pins "[$macro getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_$index -net_name macro_clock_$index
  incr index
}

# equal insertion delay
# clk_cfg has fewer registers and a shallower tree. Buffers at its root delay it until the mean arrivals of
# the two clocks come nearest at both corners, so that crossings see little skew.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_gaps {} {
  lmap corner {ss ff} { expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]} }
}
proc worst_gap {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }
set gaps [clock_gaps]
puts [format "mean arrival of clk_core after clk_cfg: %.1f ps at ss, %.1f ps at ff" {*}$gaps]
set count 0
while {[lindex $gaps 0] > 0 && [lindex $gaps 1] > 0} {
  set name clock_balance_$count
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_ports clk_cfg]] \
    -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  set new_gaps [clock_gaps]
  if {[worst_gap $new_gaps] >= [worst_gap $gaps]} {
    # remove_buffers with no instance would take out every buffer, the trees too
    set last [get_cells [$buffer getName]]
    if {[llength $last] != 1} { error "clock balance buffer $name not found" }
    remove_buffers $last
    estimate_parasitics -placement
    break
  }
  set gaps $new_gaps
  incr count
  puts [format "with %d buffers at the clk_cfg root: %.1f ps at ss, %.1f ps at ff" $count {*}$gaps]
}
detailed_placement
check_placement -verbose

write_db $build_dir/11_cts.odb
write_def $build_dir/11_cts.def

# figures with the port budgets on the trees
read_sdc -mode func constraints/ulse_func.sdc
read_sdc -mode shift constraints/ulse_shift.sdc
set_mode func
estimate_parasitics -placement
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_stage 11_cts $start
