set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M7 straps are the block's supply pins, where the chip's grid on M8 and M9 lands. Pitches are per net, with
# the two nets at half a pitch from each other. M7 at 10.8 um keeps the drop at the ring memories, which sit
# between straps, inside the budget of 17.5 mV a rail. The M6 to M7 cuts stand 46 nm apart, as V6 spacing asks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# memories
# the memories' supply pins run east to west on M4 across the whole macro, and the core grid's M5 straps take
# vias down to them. A ring memory is only as wide as three core straps, and one that lands on a pin's end loses
# its cuts, so each ring memory gets a strap of its own in every gap between core straps over its pins, the nets
# alternating from the one that has fewer there. Straps of a macro grid would cut the core straps over the
# memory, and with those gone the router could not reach the signal pins along its edge.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_x0 [expr {$core_x0 + 1.35}]
set pin_inset 0.1
set ring_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend ring_columns [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
foreach column [lsort -unique $ring_columns] {
  lassign $column x0 x1
  set count(VSS) 0
  set count(VDD) 0
  set gaps {}
  for {set k 0} {$strap_x0 + $k * 2.7 < $x1} {incr k} {
    set x [expr {$strap_x0 + $k * 2.7}]
    if {$x > $x0 + $pin_inset && $x < $x1 - $pin_inset} { incr count([expr {$k % 2 ? "VDD" : "VSS"}]) }
    set gap [expr {$x + 1.35}]
    if {$gap > $x0 + $pin_inset && $gap < $x1 - $pin_inset} { lappend gaps $gap }
  }
  set net [expr {$count(VDD) < $count(VSS) ? "VDD" : "VSS"}]
  foreach gap $gaps {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset [expr {$gap - $core_x0}] -number_of_straps 1 -nets $net
    puts "ring memory at $x0: $net strap at $gap"
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
}

pdngen

write_db $build_dir/5_grid.odb
write_def $build_dir/5_grid.def
