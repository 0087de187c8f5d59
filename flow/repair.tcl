source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/7b_stitch.odb
foreach file $liberty_files { read_liberty $file }
read_sdc constraints/ulse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# slew, capacitance and fanout
# scan_en is held by case analysis in this mode, so its tree to every scan flop and clock gate is built on
# request.
estimate_parasitics -placement
repair_design -case_ports

write_db $build_dir/8_repair.odb
write_def $build_dir/8_repair.def
