# gatesyn script: gatesyn tools/synth.tcl lanes=N out=DIR sdc=FILE threads=N [rtl=FILE ...]
set rtl_files {}
foreach word $argv {
  set key [lindex [split $word =] 0]
  set value [string range $word [expr {[string length $key] + 1}] end]
  if {$key eq "rtl"} { lappend rtl_files $value } else { set option($key) $value }
}
foreach key {lanes out sdc threads} {
  if {![info exists option($key)]} { error "synth.tcl: $key=... missing" }
}
if {![llength $rtl_files]} { error "synth.tcl: no rtl=... given" }
set_thread_count $option(threads)

# libraries
source [file join [file dirname [info script]] .. flow platform.tcl]
read_liberty {*}$synthesis_liberty_files
read_lef {*}$lef_files
set_dont_use $dont_use_cells

# registers
# registers keep their names, constant and equal ones included, and store the true value, so that the stage
# table, the scan swap and the equivalence check find every register of the RTL.
# registers that the rtl check's reading of the RTL names after a wire that they drive take that name in the
# written netlist, so that the check pairs them (flow/register_names.txt). Given to synthesis as a list, the
# names changed the logic, and the name of an input port of the reading module was not taken.
set names_file [file join [file dirname [info script]] .. flow register_names.txt]
set renames {}
set file [open $names_file]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line rtl_name own_name
  if {$rtl_name ne $own_name} { dict set renames $own_name $rtl_name }
}
close $file
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top ulse -parameter LANES=$option(lanes) {*}$rtl_files
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $option(out)/synth_stages
write_netlist $option(out)/synth.v

# names of the RTL reading
set file [open $option(out)/synth.v]
set netlist [read $file]
close $file
set renamed {}
dict for {own_name rtl_name} $renames {
  set old "\\$own_name\$_"
  if {[llength [regexp -all -inline -indices -- [regsub -all {[][$.\\]} $old {\\&}] $netlist]] != 1} {
    error "synth.tcl: no single register $own_name to name $rtl_name"
  }
  set netlist [string map [list $old "\\$rtl_name\$_"] $netlist]
  lappend renamed "$rtl_name $own_name"
}
set file [open $option(out)/synth.v w]
puts -nonewline $file $netlist
close $file

# the stages for the equivalence check keep the names that synthesis gave
set file [open $option(out)/synth_renamed.txt w]
puts $file [join $renamed \n]
close $file
puts "synth.tcl: [llength $renamed] registers named after the RTL reading"

# reports
report_results > $option(out)/synth_results.rpt
report_cell_usage > $option(out)/synth_cells.rpt
report_design_area >> $option(out)/synth_cells.rpt
report_checks -path_count 20 > $option(out)/synth_timing.rpt
report_checks -from [get_clocks clk_core] -to [get_clocks clk_cfg] >> $option(out)/synth_timing.rpt
report_checks -from [get_clocks clk_cfg] -to [get_clocks clk_core] >> $option(out)/synth_timing.rpt
