source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# corners
# setup is timed at ss and hold at ss and ff. The memories have a typical view only, which serves both corners
# under the wider derate that the constraints give them.
set ss_files [concat $lvt_files $slvt_files $macro_liberty_files]
set ff_files [concat [lmap file [concat $lvt_files $slvt_files] { string map {_SS_ _FF_} $file }] $macro_liberty_files]
define_corners ss ff
foreach file $ss_files { read_liberty -corner ss $file }
foreach file $ff_files { read_liberty -corner ff $file }

# routed parasitics
# they come ahead of the constraints, so that the port budgets count from the mean clock arrival on the extracted
# trees, as sign-off reads them
if {[info exists parasitics]} { read_spef $parasitics }

# modes
# the shift mode is timed beside the functional one, so that hold repair also covers the scan chains. Set
# ::clock_tree_built to 1 ahead of this file once the trees stand, and the port budgets follow them.
read_sdc -mode func constraints/ulse_func.sdc
read_sdc -mode shift constraints/ulse_shift.sdc
define_scene shift_ss -mode shift -liberty $ss_files
define_scene shift_ff -mode shift -liberty $ff_files
# scenes defined after a read get no parasitics, so the shift scenes read them again
if {[info exists parasitics]} { read_spef $parasitics }
set_mode func

# wires
# clock wires are estimated on M5, where the trunks run, and the platform's figure for them is far too high
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# hold cells
# hold repair may use the kit's hold buffers HB1xp67 to HB4xp67 (LVT), which give the most delay for their area:
# in the FF library at 20 ps input slew and 1 fF, HB4xp67 delays about 35 ps for the area of a BUFx4, which
# delays 19 ps, and BUFx2 14 ps. Every other repair keeps them barred with the other xp cells.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}
