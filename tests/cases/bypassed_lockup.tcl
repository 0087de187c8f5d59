# LAYOUT=good.def BAD_LAYOUT=bad.def openroad -exit tests/cases/bypassed_lockup.tcl
# removes the first lockup latch from its chain, so that a clk_cfg flop shifts straight into a clk_core flop.
source flow/platform.tcl
foreach file $lef_files { read_lef $file }
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set lockup [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  $inst getName
}]] 0]
if {$lockup eq ""} { error "no lockup latch in $::env(LAYOUT)" }
set latch [$block findInst $lockup]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
odb::dbInst_destroy $latch
foreach iterm [$output getITerms] {
  $iterm disconnect
  $iterm connect $input
}
odb::dbNet_destroy $output
write_def $::env(BAD_LAYOUT)
