set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M9; M3 to M7 stay free for signals. Narrow M9 straps keep the
# M2 to M9 stacks from walling off the vertical signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 4.92 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# SRAM GRID
# The SRAM supply pins are M4 bars across each macro, reached from the M9 straps through stacks.
# M8 straps run across the macros only, where the current is highest: over the rows they would cut
# the rail stacks of the other net (PDN-0179).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M8 -width 0.48 -spacing 4.92 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M9}
# Vias between M8 and M9 at the default pitch break the GDS check
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

write_db $build/3_pdn.odb
