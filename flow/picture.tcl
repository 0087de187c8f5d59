source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
foreach file $lef_files { read_lef $file }
read_def $build_dir/10_repair_timing.def

# cells and macros only: the grid would hide them
save_image -width 1500 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $build_dir/place.png
