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

# parasitics
# extracted ahead of the constraints, so that the budgets count from this corner's mean clock arrival on the
# routed trees, as the block is timed
source [file join [file dirname [info script]] parasitics.tcl]
read_spef [extract_layout $build_dir/final.def $views_dir/ulse_$corner.spef]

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

# model
report_worst_slack -max
report_worst_slack -min
set model $views_dir/ulse_$corner.lib
write_timing_model -library_name ulse_$corner -cell_name ulse $model

# clock tree paths
# The model would give the earliest and latest register of each tree as its insertion, while every port budget
# counts from the register at the mean arrival. Both tables take that register's early and late arrival instead,
# at each input transition of their axis, so that a top that counts the budgets from the insertion times the
# ports as the block does.
proc reference_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set fall_edge [lindex [[lindex [get_clocks $clock] 0] waveform] 1]
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> rise_early rise_late]
      || ![regexp [format {\(%s v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $clock] $text -> fall_early fall_late]} {
    error "timing_view: no arrival of $clock at [get_full_name $pin]: $text"
  }
  set fall_edge [sta::time_sta_ui $fall_edge]
  dict create min [list $rise_early [expr {$fall_early - $fall_edge}]] max [list $rise_late [expr {$fall_late - $fall_edge}]]
}

set model_file [open $model]
set model_text [read $model_file]
close $model_file
set references [dict create]
foreach clock {clk_core clk_cfg} { dict set references $clock [lindex [at_mean_arrival $clock] end] }
foreach clock {clk_core clk_cfg} {
  set reference [dict get $references $clock]
  set start [string first "pin(\"$clock\")" $model_text]
  set end [string first "pin(" $model_text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} { error "timing_view: no pin $clock in $model" }
  set group [string range $model_text $start [expr {$end - 1}]]
  foreach bound {min max} {
    set table [format {(timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(\w+\)\s*\{\s*values\(")([^"]*)(")} $bound]
    if {![regexp $table $group -> head template model_rise middle model_fall tail]} { error "timing_view: no ${bound}_clock_tree_path of $clock in $model" }
    if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $model_text -> index]} {
      error "timing_view: no table template $template in $model"
    }
    set rises {}
    set falls {}
    foreach slew [split $index ,] {
      set_input_transition $slew [get_ports $clock]
      lassign [dict get [reference_arrival $clock $reference] $bound] rise fall
      lappend rises [format %.2f $rise]
      lappend falls [format %.2f $fall]
    }
    puts [format "clock tree path %s %s at %s: rise %s (was %s), fall %s (was %s)" $bound $clock [get_full_name $reference] \
      [join $rises ,] $model_rise [join $falls ,] $model_fall]
    set_input_transition 0 [get_ports $clock]
    set group [regsub $table $group "\\1[join $rises ,]\\4[join $falls ,]\\6"]
  }
  set model_text [string replace $model_text $start [expr {$end - 1}] $group]
}
set model_file [open $model w]
puts -nonewline $model_file $model_text
close $model_file
