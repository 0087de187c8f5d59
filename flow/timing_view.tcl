source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/final.odb

# one corner a session
# with several corners loaded, the fast model would take the slow clock-to-output and hide hold at the top
set files [concat $lvt_files $slvt_files]
if {$corner eq "ff"} { set files [lmap file $files { string map {_SS_ _FF_} $file }] }
foreach file [concat $files $macro_liberty_files] { read_liberty $file }

# constraints without the port drivers
# the model would count the driving cell into every arc of the clock port, so its lines are left out of a
# copy of the functional constraints
set constraints [open constraints/ulse_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {^\s*set_driving_cell}]
close $constraints
set model_constraints [open $build_dir/ulse_func_model.sdc w]
puts $model_constraints [join $lines \n]
close $model_constraints
set ::clock_tree_built 1
read_sdc $build_dir/ulse_func_model.sdc

# memory clocks
# no port path passes through a memory, and the frame-buffer macros are clocked ahead of the registers, so the
# memories' clock buffers stay out of the model's clock tree delays, which a top takes as the port registers'
set_disable_timing [get_cells macro_clock_*]

# parasitics and model
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ulse_$corner.spef
read_spef $views_dir/ulse_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ulse_$corner -cell_name ulse $views_dir/ulse_$corner.lib
