set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/12_cts_repair.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# layers
# the signal layers come with the floorplan, and clock trunks stay on M4 and up
set_routing_layers -clock M4-M7
global_route -congestion_report_file $build_dir/13_global_route_congestion.rpt -verbose

# repair on the global routes
# extraction took up to 4 ps off the hold slack of 95% of the ends, and the ECO stage repairs what it leaves. Setup
# aims at the block's 20 ps, since detailed routing has moved the worst path by up to 4 ps either way.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_remap
repair_hold -hold_margin 8 -setup_margin 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

write_db $build_dir/13_global_route.odb
write_def $build_dir/13_global_route.def
estimate_parasitics -global_routing
report_stage 13_global_route $start 0
