set build_dir $::env(BUILD_DIR)
read_db $build_dir/3_taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set lanes [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {mod_valid\[*\]}]]
set stripe_height [expr {$die_height / $lanes}]

proc lane_bits {lane names} {
  set pins {}
  foreach name $names {
    set width [expr {$name in {mod_data tx_data} ? 32 : $name eq "mod_user" ? 4 : 1}]
    for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} { lappend pins "$name\[$bit\]" }
  }
  return $pins
}

# west and east, one group a lane beside its stripe
# lane 0 is the north stripe. A lane's stream comes in on the west edge and its samples leave on the east edge.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {$die_height - $lane * $stripe_height - 1.0}]
  set bottom [expr {$die_height - ($lane + 1) * $stripe_height + 1.0}]
  set_io_pin_constraint -pin_names [lane_bits $lane {mod_valid mod_data mod_user mod_ready}] -region left:$bottom-$top
  set_io_pin_constraint -pin_names [lane_bits $lane {tx_valid tx_data tx_ready}] -region right:$bottom-$top
}

# east middle
set middle_y [expr {$die_height / 2}]
set_io_pin_constraint -pin_names tx_slot -region right:[expr {$middle_y - 1}]-[expr {$middle_y + 1}]

# south middle
set middle_x [expr {$die_width / 2}]
set cfg_pins [lmap bterm [$block getBTerms] { if {[string match cfg_* [$bterm getName]]} { $bterm getName } else continue }]
set_io_pin_constraint -pin_names $cfg_pins -region bottom:[expr {$middle_x - 30}]-[expr {$middle_x + 30}]

# north
# clocks sit at the middle of the edge. each scan chain's input and output share one of sixteen slots along the
# edge, and the resets and the scan enable stand between slots.
set slot_width [expr {$die_width / 16}]
proc north_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list $x $::die_height] -force_to_die_boundary
}
north_pin clk_core [expr {$middle_x - 1.0}]
north_pin clk_cfg [expr {$middle_x + 1.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  north_pin "scan_in\[$chain\]" [expr {($chain + 0.5) * $slot_width - 0.5}]
  north_pin "scan_out\[$chain\]" [expr {($chain + 0.5) * $slot_width + 0.5}]
}

# rst_core_n is registered at its pin, so it stands at the first slot boundary east of the macros along the north
# edge, where there are rows
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set macro_east 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && double([$box yMax]) / $dbu > $core_top - 1.0} {
    set macro_east [expr {max($macro_east, double([$box xMax]) / $dbu)}]
  }
}
north_pin rst_core_n [expr {ceil(($macro_east + 1.0) / $slot_width) * $slot_width}]
north_pin scan_en [expr {8 * $slot_width + 4.0}]
north_pin rst_cfg_n [expr {12 * $slot_width}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3

write_db $build_dir/4_pins.odb
write_def $build_dir/4_pins.def
