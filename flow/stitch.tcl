source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7a_clone.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains 16

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock domains
# the clock port behind a clock pin, through clock gates, buffers and inverters
set net_domains {}
proc clock_domain {inst} {
  global net_domains
  set net [[$inst findITerm CLK] getNet]
  set passed {}
  while {$net ne "NULL" && ![dict exists $net_domains [$net getName]]} {
    lappend passed [$net getName]
    set ports [$net getBTerms]
    if {[llength $ports]} {
      dict set net_domains [$net getName] [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else break
  }
  if {$net eq "NULL" || ![dict exists $net_domains [$net getName]]} { error "[$inst getName]: no clock port behind its clock pin" }
  set domain [dict get $net_domains [$net getName]]
  foreach name $passed { dict set net_domains $name $domain }
  return $domain
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain ni {clk_core clk_cfg}} { error "[$inst getName] is clocked from $domain" }
  lappend flops [list $inst {*}[centre $inst] $domain]
}

# chain order
# chain k takes the k-th sixteenth of the flops from the west, below its own ports on the north edge. Its
# clk_cfg flops go first, southward, and its clk_core flops come back north. Each part runs in bands across the
# strip, alternately east and west, with the band height that gives the shortest path for the part's density.
proc serpentine {entries southward} {
  global row_height
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set rows [expr {max(1, round(sqrt(3.0 * ($x1 - $x0 + 1) * ($y1 - $y0 + 1) / [llength $entries]) / $row_height))}]
  set band_height [expr {$rows * $row_height}]
  set keyed [lmap entry $entries {
    lassign $entry inst x y
    set band [expr {($southward ? $y1 - $y : $y - $y0) / $band_height}]
    list [expr {$band * 2 * ($x1 - $x0 + 1) + ($band % 2 ? $x1 - $x : $x - $x0)}] {*}$entry
  }]
  lmap entry [lsort -integer -index 0 $keyed] { lrange $entry 1 end }
}

set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set order {}
  foreach domain {clk_cfg clk_core} southward {1 0} {
    set part [lsearch -all -inline -index 3 $strip $domain]
    if {[llength $part]} { lappend order {*}[serpentine $part $southward] }
  }
  lappend orders $order
}

# stitching
# each scan input takes the output of the element before it. A DLLx1 lockup latch, clocked with the last
# clk_cfg flop and open while that clock is low, holds the shifted bit for half a cycle into the clk_core part,
# so that skew between the two trees cannot break hold in shift. The port buffers that held scan_out low now
# take the last flop of each chain.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $build_dir/scan_chains_placed.txt w]
puts $chain_file "# chain scan_in scan_out length domains lockups inversion, then one line a cell from scan_in to scan_out"
set wire_total 0.0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { error "scan_in\[$chain\] has no net" }
  set lines {}
  set lockups 0
  set previous [lindex $order 0]
  set wire 0
  foreach entry $order {
    lassign $entry inst x y domain
    lassign $previous previous_inst previous_x previous_y previous_domain
    if {$domain ne $previous_domain} {
      if {$previous_domain ne "clk_cfg"} { error "chain $chain goes from $previous_domain to $domain" }
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_$chain.Q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation [expr {($previous_x + $x) / 2}] [expr {($previous_y + $y) / 2}]
      $lockup setPlacementStatus PLACED
      lappend lines "lockup $previous_domain scan_lockup_$chain"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    lappend lines "flop $domain [string map {\\ {}} [$inst getName]]"
    set previous $entry
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  [[$driver getInst] findITerm A] disconnect
  [[$driver getInst] findITerm A] connect $net

  set length [llength $order]
  lappend lengths $length
  set chain_domains [lindex $order 0 3]
  if {[lindex $order end 3] ne $chain_domains} { lappend chain_domains [lindex $order end 3] }
  set inversion [expr {$length % 2}]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [join $chain_domains ,] $lockups $inversion"
  puts $chain_file [join $lines \n]
  set wire_total [expr {$wire_total + double($wire) / $dbu}]
  puts [format "chain %2d: %d flops (%d clk_cfg), %d lockup, inversion %d, %.0f um between flops" $chain $length \
    [llength [lsearch -all -index 3 $order clk_cfg]] $lockups $inversion [expr {double($wire) / $dbu}]]
}
close $chain_file
global_connect
puts [format "%d flops in %d chains of %d to %d, %.0f um between flops" $total $chains \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $wire_total]

detailed_placement
check_placement -verbose

write_db $build_dir/7b_stitch.odb
write_def $build_dir/7b_stitch.def
