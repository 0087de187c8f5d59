set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_grid.odb

# scan flops
# each DFFHQN becomes the SDFH of the same drive and flavour, with its scan enable on scan_en. Chains are
# stitched by location after global placement. Until then each scan input takes the flop's own QN, which keeps
# every input driven, adds no cell, and leaves the function unchanged while scan_en is low.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "[$inst getName]: no SDFHx${drive}_ASAP7_75t_$flavour" }

  # the masters differ in pins, so the scan flop replaces the flop under its name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "$name.replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SE] connect $scan_enable
  if {![dict exists $nets QN]} { dict set nets QN [odb::dbNet_create $block "$name.QN"]; [$scan_flop findITerm QN] connect [dict get $nets QN] }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan flops swapped: $swapped"

set left [lmap inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { $inst getName } else continue }]
if {[llength $left]} { error "flip-flops without a scan twin: [lrange $left 0 9]" }

write_db $build_dir/6_scan.odb
write_def $build_dir/6_scan.def
