source flow/libraries.tcl
set out $::env(B0_DIR)
read_db $out/6_eco_unrouted.odb
source flow/eco_route.tcl
source flow/drc_fix.tcl
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M5

# Only the nets that flow/eco_b0.tcl stripped of their wires are routed; every other wire stays
set markers [eco_route $out/reports/b0_drc.rpt]
if {$markers > 0} {
  puts "eco_b0: $markers router violations after the ECO route"
  set markers [reroute_violations [ord::get_db_block] $out/reports/b0_drc.rpt]
}
puts "eco_b0: $markers router violations"
set violations [check_antennas -report_file $out/reports/b0_antenna.rpt]
puts "eco_b0: $violations antenna violations"
write_db $out/6_eco.odb
