source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/8_repair.odb
foreach file $liberty_files { read_liberty $file }

detailed_placement
check_placement -verbose

write_db $build_dir/9_detail_place.odb
write_def $build_dir/9_detail_place.def
