source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_detail_place.odb
foreach file $liberty_files { read_liberty $file }
read_sdc constraints/ulse_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# setup
# sizing, flavour swaps and buffering on the legal placement, with ideal clocks, then legalised again. From the
# clone stage on, no repair copies gates or writes logic anew, since either can give a flop more sinks: a rewrite
# on the global routes took one flop from 32 to 33.
estimate_parasitics -placement
set_opt_config -keep_sizing_vt 0
repair_timing -setup -skip_gate_cloning -skip_remap
detailed_placement
check_placement -verbose

write_db $build_dir/10_repair_timing.odb
write_def $build_dir/10_repair_timing.def
write_verilog $build_dir/10_repair_timing.v
