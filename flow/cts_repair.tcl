set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/11a_restitch.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# setup and hold at both corners
# hold repair keeps the setup margin, or the longer hold cells take the setup that the repair just won. The ring
# macros' inputs need 50 ps of hold, and the hold cells for them go in the room left at their pin edges.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -skip_gate_cloning -skip_remap
repair_hold -hold_margin 5 -setup_margin 15
detailed_placement
check_placement -verbose

write_db $build_dir/12_cts_repair.odb
write_def $build_dir/12_cts_repair.def
estimate_parasitics -placement
report_stage 12_cts_repair $start
