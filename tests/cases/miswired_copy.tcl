# LAYOUT=good.def BAD_LAYOUT=bad.def openroad -exit tests/cases/miswired_copy.tcl
# moves the data input of the first register copy to the data net of another register.
source flow/platform.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set copy NULL
set other NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
  if {$copy eq "NULL" && [regexp {_clone[0-9]+$} [$inst getName]]} { set copy $inst }
  if {$other eq "NULL" && ![regexp {_clone[0-9]+$} [$inst getName]]} { set other $inst }
}
set data [$copy findITerm D]
$data disconnect
$data connect [[$other findITerm D] getNet]
puts "[$copy getName]/D now on [[[$other findITerm D] getNet] getName]"
write_def $::env(BAD_LAYOUT)
