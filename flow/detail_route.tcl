set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/13_global_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/14_detail_route_drc.rpt
set drc_report [open $build_dir/14_detail_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report

write_db $build_dir/14_detail_route.odb
write_def $build_dir/14_detail_route.def
read_spef [extract_layout $build_dir/14_detail_route.def $build_dir/14_detail_route.spef]
report_stage 14_detail_route $start 0 $violations
