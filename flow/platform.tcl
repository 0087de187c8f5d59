set platform_dir $::env(FLOW_HOME)/platforms/asap7

# lef
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# liberty at ss, lvt first since the first library sets the units, memories last
# synthesis maps to LVT alone, since given SLVT as well it spends it on area and overruns the 28% share. Layout
# reads both, so that repair swaps to SLVT only where timing needs it.
set lvt_files [lmap group {AO INVBUF OA SEQ SIMPLE} { glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* }]
set slvt_files [lmap group {AO INVBUF OA SEQ SIMPLE} { glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib* }]
set macro_liberty_files [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
set synthesis_liberty_files [concat $lvt_files $macro_liberty_files]
set liberty_files [concat $lvt_files $slvt_files $macro_liberty_files]

# barred cells
# every register must have a scan twin (DFFHQN to SDFH) and a rising edge, so the other flip-flops, the latches
# and the scan cells themselves are barred. Clock gates come only from the RTL's wrapper. The weak xp cells are
# barred for pin access, as in the kit's own flow.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
