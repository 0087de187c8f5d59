set start [clock seconds]
set build_dir $::env(BUILD_DIR)
read_db $build_dir/15_eco.odb

# fill
# a gap next to an SLVT cell takes an SLVT filler, whose implant matches
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# final check of the wires
drt::check_drc -output_file $build_dir/16_finish_drc.rpt
set drc_report [open $build_dir/16_finish_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report

write_db $build_dir/16_finish.odb
write_def $build_dir/16_finish.def
write_db $build_dir/final.odb
write_def $build_dir/final.def
# fill and taps carry no logic, and simulation models have none of them
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# timing of the finished layout
set ::clock_tree_built 1
source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [extract_layout $build_dir/final.def $build_dir/16_finish.spef]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
report_stage 16_finish $start - $violations

# worst hold ends of each corner in the functional mode, to set beside sign-off's
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end \
    > $build_dir/16_finish_hold_$corner.rpt
}
