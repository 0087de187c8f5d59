set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/11_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains 16

# chains after the clock trees
# each chain keeps the flops, clock parts, lockup latch and ports of the stitch after global placement, and each
# part is stitched anew in the order of the clock tree. A link between leaves far apart in the tree sees about
# 12 ps of hold pessimism at FF from the derates on their own stages, which is most of what a link has.

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

# the scan elements that a net reaches through buffers and inverters, each as kind, instance or port, input
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $iterm]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst $iterm]
      } elseif {([is_buffer $inst] || [is_inverter $inst]) && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $net] }
    }
  }
  return $found
}

# the chains as they stand
set old_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { error "scan_in\[$chain\] has no net" }
  set elements {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { error "chain $chain: [llength $loads] scan loads after [llength $elements] elements" }
    lassign [lindex $loads 0] kind inst input
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$chain\]"} { error "chain $chain ends at $inst" }
      break
    }
    lappend elements [list $kind $inst $input]
    set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength $elements] > 100000} { error "chain $chain is open after [$inst getName]" }
  }
  dict set old_chains $chain $elements
}

# the input net of the first element, the port buffer that takes the last, and the nets of every element
proc chain_input_net {elements} { [lindex $elements 0 2] getNet }
proc port_buffer {chain} {
  # from scan_out back through the port buffers to the one whose input a chain element drives
  # a repair buffer that also drives logic belongs to the last flop's function, so the port path starts below it
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set input ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { error "scan_out\[$chain\] is not driven by a buffer" }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads != 1 && $input ne ""} { return $input }
    if {$loads != 1} { error "scan_out\[$chain\]: buffer [[$driver getInst] getName] drives $loads loads" }
    set input [[$driver getInst] findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} { error "scan_out\[$chain\]: undriven buffer input" }
    if {![is_buffer [$source getInst]]} { return $input }
    set net [$input getNet]
  }
}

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
  lmap entry $entries {
    lassign $entry inst x y
    set band [expr {($southward ? $y1 - $y : $y - $y0) / $band_height}]
    list [expr {$band * 2 * ($x1 - $x0 + 1) + ($band % 2 ? $x1 - $x : $x - $x0)}] {*}$entry
  }
}

# the clock nets above a leaf, from the root down
set ancestry {}
proc leaf_ancestry {net} {
  global ancestry
  set name [$net getName]
  if {[dict exists $ancestry $name]} { return [dict get $ancestry $name] }
  set driver [$net getFirstOutput]
  set above {}
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [[$cell findITerm $input] getNet] ne "NULL"} {
      set above [leaf_ancestry [[$cell findITerm $input] getNet]]
    }
  }
  set path [concat $above [list $name]]
  dict set ancestry $name $path
  return $path
}

# leaf by leaf, branch by branch
# a branch goes at the mean serpentine place of its flops in the part, so a link mostly joins two leaves of one
# buffer, and the route through the part stays close to the serpentine
proc leaf_order {flops southward} {
  set keyed [lsort -integer -index 0 [serpentine $flops $southward]]
  set ranks {}
  set leaves {}
  set rank 0
  foreach entry $keyed {
    set net [[[lindex $entry 1] findITerm CLK] getNet]
    set path [leaf_ancestry $net]
    foreach node $path { dict lappend ranks $node $rank }
    dict lappend leaves [$net getName] [list $rank {*}[lrange $entry 1 end]]
    incr rank
  }
  set mean {}
  dict for {node values} $ranks { dict set mean $node [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
  set keyed_leaves [lmap {leaf members} $leaves {
    list [lmap node [leaf_ancestry [[[lindex $members 0 1] findITerm CLK] getNet]] { dict get $mean $node }] $members
  }]
  set order {}
  foreach item [lsort -command compare_places $keyed_leaves] {
    foreach member [lindex $item 1] { lappend order [lrange $member 1 end] }
  }
  return $order
}
proc compare_places {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x < $y} { return -1 }
    if {$x > $y} { return 1 }
  }
  return 0
}

set removed_buffers 0
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out length domains lockups inversion, then one line a cell from scan_in to scan_out"
set link_total 0
set leaf_links 0
set wire_total 0.0
set lengths {}
dict for {chain elements} $old_chains {
  set input_net [chain_input_net $elements]
  set port_input [port_buffer $chain]
  set parts {}
  set lockup ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "lockup"} {
      if {$lockup ne ""} { error "chain $chain has two lockup latches" }
      set lockup $inst
      continue
    }
    dict lappend parts [expr {$lockup eq "" ? "first" : "second"}] [list $inst {*}[centre $inst]]
  }
  # the stitch after global placement runs clk_cfg southward, then clk_core back north
  set order {}
  set first_southward [expr {$lockup ne ""}]
  if {[dict exists $parts first]} { lappend order {*}[leaf_order [dict get $parts first] $first_southward] }
  set first_length [llength $order]
  if {[dict exists $parts second]} { lappend order {*}[leaf_order [dict get $parts second] 0] }

  # stitching
  foreach element $elements { [lindex $element 2] disconnect }
  set net $input_net
  set previous ""
  set index 0
  set wire 0
  foreach entry $order {
    lassign $entry inst x y
    if {$index == $first_length && $lockup ne ""} {
      # the lockup latch keeps the leaf that the trees gave it
      [$lockup findITerm D] connect $net
      set net [[$lockup findITerm Q] getNet]
    }
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      incr link_total
      if {[[[[lindex $previous 0] findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName]} { incr leaf_links }
      set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    set net [[$inst findITerm QN] getNet]
    set previous $entry
    incr index
  }
  $port_input disconnect
  $port_input connect $net
  set wire_total [expr {$wire_total + double($wire) / $dbu}]
  dict set new_orders $chain [list $order $first_length $lockup]
}

# buffers left without a load by the old links
set loose 1
while {$loose} {
  set loose 0
  foreach inst [$block getInsts] {
    if {!([is_buffer $inst] || [is_inverter $inst])} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    if {[$net getSigType] eq "CLOCK"} { error "clock buffer [$inst getName] has no load" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    incr loose
  }
}

# the chain list, from the chains as now stitched
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 100} {incr hops} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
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
  error "[$inst getName]: no clock port behind its clock pin"
}
dict for {chain item} $new_orders {
  lassign $item order first_length lockup
  set lines {}
  set domains {}
  set index 0
  foreach entry $order {
    set inst [lindex $entry 0]
    if {$index == $first_length && $lockup ne ""} {
      lappend lines "lockup [clock_domain $lockup] [string map {\\ {}} [$lockup getName]]"
    }
    set domain [clock_domain $inst]
    if {[lindex $domains end] ne $domain} { lappend domains $domain }
    lappend lines "flop $domain [string map {\\ {}} [$inst getName]]"
    incr index
  }
  set length [llength $order]
  lappend lengths $length
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [join $domains ,] [expr {$lockup ne ""}] [expr {$length % 2}]"
  puts $chain_file [join $lines \n]
}
close $chain_file
puts [format "restitch: %d flops in %d chains of %d to %d, %d of %d links within one clock leaf, %.0f um between flops, %d loose buffers removed" \
  [tcl::mathop::+ {*}$lengths] $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $leaf_links $link_total $wire_total $removed_buffers]

detailed_placement
check_placement -verbose

write_db $build_dir/11a_restitch.odb
write_def $build_dir/11a_restitch.def
estimate_parasitics -placement
report_stage 11a_restitch $start
