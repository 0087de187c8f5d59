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
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top ulse -parameter LANES=$option(lanes) {*}$rtl_files
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $option(out)/synth_stages
write_netlist $option(out)/synth.v

# reports
report_results > $option(out)/synth_results.rpt
report_cell_usage > $option(out)/synth_cells.rpt
report_design_area >> $option(out)/synth_cells.rpt
report_checks -path_count 20 > $option(out)/synth_timing.rpt
report_checks -from [get_clocks clk_core] -to [get_clocks clk_cfg] >> $option(out)/synth_timing.rpt
report_checks -from [get_clocks clk_cfg] -to [get_clocks clk_core] >> $option(out)/synth_timing.rpt
