# extraction
# the router's own extraction read 10% more capacitance than the open extractor on the same routes and rules
# (133.8 against 121.6 pF summed over the four-lane layout), and sign-off times on the open extractor's. The flow
# then held hold slack at ports that sign-off did not see, so every routed stage extracts its DEF in the open tool.
set flow_dir [file dirname [file normalize [info script]]]
proc extract_layout {def spef} {
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -threads 4 -exit [file join $::flow_dir extract.tcl] \
    > $spef.log 2>@1
  if {![file exists $spef]} { error "extraction of $def wrote no $spef, see $spef.log" }
  return $spef
}
