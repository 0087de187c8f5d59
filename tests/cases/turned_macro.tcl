# LAYOUT=good.def BAD_LAYOUT=bad.def openroad -exit tests/cases/turned_macro.tcl
# turns the westmost frame-buffer macro upright, so that its pins no longer face its partner.
source flow/platform.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT)

set frame_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend frame_buffers [list $inst [[$inst getBBox] xMin]] }
}
set macro [lindex [lsort -integer -index 1 $frame_buffers] 0 0]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_def $::env(BAD_LAYOUT)
