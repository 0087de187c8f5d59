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

# placement
# the placer's own sizing keeps each cell's threshold flavour, since it would trade SLVT cells for LVT ones at
# the cost of slack. The setup repair after legalisation chooses the flavours.
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -virtual_cts

write_db $build_dir/7_global_place.odb
write_def $build_dir/7_global_place.def
