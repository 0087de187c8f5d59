set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/11_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# setup and hold at both corners
# the scan links mostly meet hold by 0 to 10 ps, so every ps of hold margin costs close to a thousand buffers. The
# memories' inputs need 50 ps of hold, and the buffers for them go in the room left at their pin edges.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build_dir/12_cts_repair.odb
write_def $build_dir/12_cts_repair.def
estimate_parasitics -placement
report_stage 12_cts_repair $start
