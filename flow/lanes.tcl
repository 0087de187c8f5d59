# lanes by data flow
# a lane's frame buffers are the first macros that its modulator data reaches, and its ring banks the first
# macros that its output data comes from. the walk passes registers and logic but not clock pins, and not scan
# pins, since a scan chain runs across the lanes.
proc nearest_macros {nets master_name forward} {
  set seen {}
  foreach net $nets { dict set seen [$net getName] 1 }
  set found {}
  while {[llength $nets] && ![llength $found]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {SI SE}} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $master_name} {
          if {[$inst getName] ni $found} { lappend found [$inst getName] }
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          if {[[$other getMTerm] getName] in {CLK SI SE}} continue
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} continue
          dict set seen [$other_net getName] 1
          lappend next $other_net
        }
      }
    }
    set nets $next
  }
  return [lsort $found]
}

proc bus_nets {block bus first last} {
  set nets {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  return $nets
}

# {lane {frame_buffers {west east} ring_banks {west east}}}, instance names in name order
proc lane_macros {block} {
  set lanes [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {mod_valid\[*\]}]]
  set found {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {32 * $lane}]
    set last [expr {32 * $lane + 31}]
    set frame_buffers [nearest_macros [bus_nets $block mod_data $first $last] fakeram_256x128 1]
    set ring_banks [nearest_macros [bus_nets $block tx_data $first $last] fakeregfile_128x64 0]
    if {[llength $frame_buffers] != 2 || [llength $ring_banks] != 2} {
      error "lane $lane: frame buffers {$frame_buffers}, ring banks {$ring_banks}; two of each expected"
    }
    dict set found $lane [dict create frame_buffers $frame_buffers ring_banks $ring_banks]
  }
  return $found
}
