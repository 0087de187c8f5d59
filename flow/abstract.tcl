set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]

# abstract, constraints as timed on the trees, and netlist
write_abstract_lef -bloat_occupied_layers $views_dir/ulse.lef
write_sdc -mode func $views_dir/ulse_func.sdc
write_sdc -mode shift $views_dir/ulse_shift.sdc
write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/ulse.v
