source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_scan.odb
foreach file $liberty_files { read_liberty $file }
read_sdc constraints/ulse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# placement
# the placer's own sizing keeps each cell's threshold flavour, since it would trade SLVT cells for LVT ones at
# the cost of slack. The setup repair after legalisation chooses the flavours.
set_opt_config -keep_sizing_vt 1
global_placement -timing_driven -virtual_cts

write_db $build_dir/7_global_place.odb
write_def $build_dir/7_global_place.def
