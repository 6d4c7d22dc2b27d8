source flow/libraries.tcl
set build $::env(BUILD_DIR)
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_eco"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_fix"}]

read_db $build/$from.odb
source flow/eco_route.tcl
source flow/drc_fix.tcl
set_thread_count $::env(THREADS)
source $platform/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set block [ord::get_db_block]

# The round's own report holds what its route left
set drc_report $build/reports/${from}_drc.rpt
if {![file exists $drc_report]} {
  puts "fix: $drc_report is missing"
  exit 1
}
set markers [drc_markers $drc_report]
puts "fix: $markers router violations in $from"
if {$markers > 0} {
  set markers [reroute_violations $block $drc_report]
  set violations [check_antennas -report_file $build/reports/antenna_${out}.rpt]
  puts "fix: $violations antenna violations"
}
puts "fix: $markers router violations"

write_db $build/$out.odb
