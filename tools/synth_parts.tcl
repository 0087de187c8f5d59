# size run: the synthesis of tools/synth.tcl with every module kept apart but optimised across its borders, and
# the netlist written flat with each cell's module path, so that cells can be counted by part
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
write_netlist -flat -paths $option(out)/synth_paths.v
