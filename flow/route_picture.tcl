source [file join [file dirname [info script]] platform.tcl]
set build_dir $::env(BUILD_DIR)
foreach file $lef_files { read_lef $file }
read_def $build_dir/final.def

# cells, macros and signal wires, without the grid and the fill that would hide them
save_image -width 1500 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $build_dir/route.png
