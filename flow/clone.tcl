source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7_global_place.odb
foreach file $liberty_files { read_liberty $file }
read_sdc constraints/ulse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max
report_tns

set block [ord::get_db_block]
set db [ord::get_db]

# limits
# a flop may drive 32 sinks, counted through buffers and inverters. Its own scan input takes one of them, and
# sinks on paths with little slack go in tighter groups, so that the repair can drive them with one buffer.
set most_sinks 32
set group_size 28
set critical_group_size 14
set critical_slack 60.0

# cells in fanout trees
set cell_kinds {}
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set kind sink
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ![$master isBlock]} {
      if {[$cell is_inverter]} {
        set kind inverter
      } elseif {[$cell is_buffer]} {
        set kind buffer
      }
    }
    dict set cell_kinds $name $kind
  }
  dict get $cell_kinds $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# sinks behind a net, each as {iterm inverted}, and the buffers and inverters on the way
proc fanout_tree {net inverted} {
  set sinks {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "sink"} {
      lappend sinks [list $iterm $inverted]
      continue
    }
    lappend cells $inst
    set output [output_net $inst]
    if {$output eq "NULL"} continue
    lassign [fanout_tree $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]] more passed
    lappend sinks {*}$more
    lappend cells {*}$passed
  }
  foreach bterm [$net getBTerms] { lappend sinks [list $bterm $inverted] }
  list $sinks $cells
}

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# setup slack of a sink pin or port, taken before any change. A copy's pin reads as its original's.
set slacks {}
proc sink_slack {sink} {
  global slacks
  if {[string match *dbBTerm $sink]} {
    set name [$sink getName]
    set object [get_ports -quiet $name]
  } else {
    set name "[regsub {_clone[0-9]+$} [[$sink getInst] getName] {}]/[[$sink getMTerm] getName]"
    set object [get_pins -quiet $name]
  }
  if {![dict exists $slacks $name]} {
    set slack 1e6
    if {$object ne ""} {
      set value [get_property $object slack_max]
      if {$value ne "" && $value < 1e20} { set slack $value }
    }
    dict set slacks $name $slack
  }
  dict get $slacks $name
}

# location groups
# sinks are halved along the longer side of their box until a group fits its size, each half taking a share
# of the groups in proportion to its sinks. Entries are {iterm inverted x y slack}.
proc split_sinks {sinks} {
  global group_size critical_group_size critical_slack
  set worst [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 4 }]]
  set size [expr {$worst < $critical_slack ? $critical_group_size : $group_size}]
  set count [llength $sinks]
  if {$count <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 2 }]
  set ys [lmap sink $sinks { lindex $sink 3 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($groups / 2) / $groups)))}]
  concat [split_sinks [lrange $sorted 0 $cut-1]] [split_sinks [lrange $sorted $cut end]]
}

proc new_name {base} {
  global block
  for {set index 1} {[$block findInst "${base}_clone$index"] ne "NULL"} {incr index} {}
  return "${base}_clone$index"
}

# one flop per group
# the flop's tree of buffers and inverters goes, and each group gets a copy of the flop at its centre, with the
# sinks that took an odd number of inversions behind one inverter of its own. The repair stages buffer again. A
# port stays on its own net with the original flop, which then keeps its place at the pin.
proc clone_flop {flop} {
  global block
  set name [$flop getName]
  set output [[$flop findITerm QN] getNet]
  lassign [fanout_tree $output 0] sinks cells
  set entries {}
  set port_net NULL
  set port_nets {}
  foreach sink $sinks {
    lassign $sink object inverted
    if {[string match *dbBTerm $object]} {
      set port_net [$object getNet]
      if {$port_net ne $output && !$inverted} { error "$name drives port [$object getName] through buffers" }
      if {$port_net ni $port_nets} { lappend port_nets $port_net }
      set box [$object getBBox]
      lappend entries [list $object $inverted [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [sink_slack $object]]
      continue
    }
    set inst [$object getInst]
    if {$inst ne $flop || [[$object getMTerm] getName] ne "SI"} {
      lappend entries [list $object $inverted {*}[centre $inst] [sink_slack $object]]
    }
  }
  foreach entry $entries {
    if {![string match *dbBTerm [lindex $entry 0]]} { [lindex $entry 0] disconnect }
  }
  set own_input [$flop findITerm SI]
  $own_input disconnect
  $own_input connect $output
  foreach inst $cells {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $output && $net ni $port_nets} { odb::dbNet_destroy $net }
  }

  # a flop that drives several ports keeps all of them, each inverted one on an inverter of its own
  set groups [split_sinks $entries]
  set extra_port_nets {}
  if {[llength $port_nets] > 1} {
    set ports [lsearch -all -inline -glob -index 0 $entries *dbBTerm]
    set groups [lmap group $groups { lsearch -all -inline -not -glob -index 0 $group *dbBTerm }]
    set groups [lsearch -all -inline -not -exact $groups {}]
    set groups [linsert $groups 0 [concat $ports [lindex $groups 0]]]
    foreach entry $ports {
      set net [[lindex $entry 0] getNet]
      if {[lindex $entry 1] && $net ne $port_net && $net ni $extra_port_nets} { lappend extra_port_nets $net }
    }
  }
  set centres [lmap group $groups { mean_location $group }]
  lassign [centre $flop] flop_x flop_y
  set own 0
  set nearest 1e30
  set index 0
  foreach group $groups centre $centres {
    set distance [expr {abs([lindex $centre 0] - $flop_x) + abs([lindex $centre 1] - $flop_y)}]
    if {[llength [lsearch -all -glob -index 0 $group *dbBTerm]]} { set distance -1 }
    if {$distance < $nearest} { set nearest $distance; set own $index }
    incr index
  }

  set master [$flop getMaster]
  set copies 0
  set index 0
  foreach group $groups centre $centres {
    set inverted_net NULL
    if {[incr index] == $own + 1} {
      set copy $flop
      set net $output
      if {$port_net ne "NULL" && $port_net ne $output} { set inverted_net $port_net }
    } else {
      set copy_name [new_name $name]
      set copy [odb::dbInst_create $block $master $copy_name]
      foreach iterm [$flop getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || $pin in {QN SI}} continue
        [$copy findITerm $pin] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $block "$copy_name.QN"]
      [$copy findITerm QN] connect $net
      [$copy findITerm SI] connect $net
      incr copies
    }
    if {$copy ne $flop || $port_net eq "NULL"} {
      lassign $centre x y
      $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
    }

    foreach entry [lsearch -all -inline -index 1 $group 0] {
      if {![string match *dbBTerm [lindex $entry 0]]} { [lindex $entry 0] connect $net }
    }
    set inverted [lsearch -all -inline -index 1 $group 1]
    if {![llength $inverted]} continue
    set inverter_name "[$copy getName]_inverted"
    set inverter [odb::dbInst_create $block $::inverter_master $inverter_name]
    if {$inverted_net eq "NULL"} { set inverted_net [odb::dbNet_create $block "$inverter_name.Y"] }
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    foreach entry $inverted {
      if {![string match *dbBTerm [lindex $entry 0]]} { [lindex $entry 0] connect $inverted_net }
    }
    lassign [mean_location $inverted] x y
    $inverter setLocation [expr {$x - [$::inverter_master getWidth] / 2}] [expr {$y - [$::inverter_master getHeight] / 2}]
    $inverter setPlacementStatus PLACED
    incr ::inverters
    if {$copy ne $flop} continue
    set port_index 0
    foreach extra_net $extra_port_nets {
      set inverter [odb::dbInst_create $block $::inverter_master "${inverter_name}_port[incr port_index]"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $extra_net
      set box [[lindex [$extra_net getBTerms] 0] getBBox]
      $inverter setLocation [expr {([$box xMin] + [$box xMax] - [$::inverter_master getWidth]) / 2}] \
        [expr {([$box yMin] + [$box yMax] - [$::inverter_master getHeight]) / 2}]
      $inverter setPlacementStatus PLACED
      incr ::inverters
    }
  }
  incr ::removed [llength $cells]
  return $copies
}

proc mean_location {entries} {
  set count [expr {double([llength $entries])}]
  list [expr {round([tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / $count)}] \
       [expr {round([tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 3 }]] / $count)}]
}
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

# rounds
# a copy's data input is one more sink of whatever drives it, so a driving flop can go over the limit in turn
proc heavy_flops {} {
  global block most_sinks
  set heavy {}
  set ::most_found 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set count [llength [lindex [fanout_tree [[$inst findITerm QN] getNet] 0] 0]]
    set ::most_found [expr {max($::most_found, $count)}]
    if {$count > $most_sinks} { lappend heavy [list $inst $count] }
  }
  return $heavy
}
set removed 0
set inverters 0
for {set round 1} {1} {incr round} {
  set heavy [heavy_flops]
  if {![llength $heavy]} break
  if {$round > 5} { error "[llength $heavy] flops still drive more than $most_sinks sinks after [expr {$round - 1}] rounds" }
  set copies 0
  foreach entry $heavy { incr copies [clone_flop [lindex $entry 0]] }
  puts "round $round: [llength $heavy] flops over $most_sinks sinks (worst $most_found), $copies copies"
}
puts "$removed buffers and inverters removed, $inverters inverters added, worst flop now drives $most_found sinks"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/7a_clone.odb
write_def $build_dir/7a_clone.def
