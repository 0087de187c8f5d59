source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_scan.odb
foreach file $liberty_files { read_liberty $file }
read_sdc constraints/ulse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# reset pin registers
# each reset is registered at its pin, but the placer would pull the register toward the lanes that it feeds, so it
# is placed in the top row below its pin and held there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {port register} {rst_core_n rst_core_pin_q rst_cfg_n rst_cfg_pin_q} {
  set pin_box [[$block findBTerm $port] getBBox]
  set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "${register}*"]
  if {[llength $matches] != 1} { error "$port: [llength $matches] pin registers named $register" }
  set inst [$block findInst [lindex $matches 0]]
  set width [[$inst getMaster] getWidth]
  set site [expr {round(0.054 * $dbu)}]
  set x [expr {[$core xMin] + (([$pin_box xMin] - $width / 2 - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  $inst setOrient MX
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# west port registers
# the placer draws the first register behind each mod_ input up to 120 um toward the frame buffers, so each is
# placed in the west channel row at its pin's height, as near the pin as the row's fixed cells and the registers
# already placed allow, and held there
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set channel_east [expr {[$core xMin] + round(20 * $dbu)}]
set channel_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_x == [$core xMin]} { dict set channel_rows $row_y $row }
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  if {[$box xMin] > $channel_east} continue
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
}
proc first_free {spans x width} {
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$x + $width > $low && $x < $high} { set x $high }
  }
  return $x
}
set site [expr {round(0.054 * $dbu)}]
set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^mod_(valid|data|user)\[} [$bterm getName]]} continue
  set registers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers $inst; continue }
    # mod_valid passes the synchronous reset's gate first
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach next [[$output getNet] getITerms] {
      if {[$next isInputSignal] && [string match SDFH* [[[$next getInst] getMaster] getName]]} { lappend registers [$next getInst] }
    }
  }
  if {[llength $registers] != 1 || ![string match *mod_*_q* [[lindex $registers 0] getName]]} {
    error "[$bterm getName]: no single pin register ([llength $registers] found)"
  }
  set inst [lindex $registers 0]
  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set rows_y [lsort -integer [dict keys $channel_rows]]
  set row_y [lindex $rows_y 0]
  foreach y $rows_y { if {abs($y + $row_height / 2 - $pin_y) < abs($row_y + $row_height / 2 - $pin_y)} { set row_y $y } }
  set width [[$inst getMaster] getWidth]
  set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  set x [first_free $spans [$core xMin] $width]
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
  $inst setOrient [[dict get $channel_rows $row_y] getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  incr placed
}
puts "west port registers placed in the west channel: $placed"

# placement
# the placer's own sizing keeps each cell's threshold flavour, since it would trade SLVT cells for LVT ones at
# the cost of slack. The setup repair after legalisation chooses the flavours.
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -virtual_cts

write_db $build_dir/7_global_place.odb
write_def $build_dir/7_global_place.def
