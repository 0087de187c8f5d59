set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M7 straps are the block's supply pins, where the chip's grid on M8 and M9 lands. Pitches are per net and
# come from the drop budget of 17.5 mV a rail, with the two nets at half a pitch from each other. The M6 to M7
# cuts stand 46 nm apart, as V6 spacing asks.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# memories
# the memories' supply pins run east to west on M4 across the whole macro, and the core grid's M5 straps take
# vias down to them.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build_dir/5_grid.odb
write_def $build_dir/5_grid.def
