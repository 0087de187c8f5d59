source [file join [file dirname [info script]] platform.tcl]
foreach file $lef_files { read_lef $file }
read_def $::env(EXTRACT_DEF)

# the platform's via resistances, which the technology file leaves out, in the units of its libraries
read_liberty [lindex $lvt_files 0]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
