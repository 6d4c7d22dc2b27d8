source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports

# LAYERS
# M1 carries only cell pins and M8 and M9 only the grid, so signals get M2 to M7 and the clock M4 and M5
set_routing_layers -signal M2-M7 -clock M4-M5

# CAPACITY ADJUSTMENTS
# A flat 0.25 cleared overflow only after 30 extra passes. The tall block loads the vertical layers
# (M3 56% and M5 36% of capacity) and leaves M4, M6 and M7 at 15 to 20%, so the upper layers get
# capacity back. Taking more from M2 and M3 (0.5 and 0.4) was still in overflow after 9 extra passes.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

# CLOCK RULES
# The tree's trunk nets carry a double-spacing rule and are held to M4 and M5. With the rules the
# router dropped them one net a round (GRT-0273) and had not cleared overflow after 30 extra passes,
# so they are taken off before routing.
set block [ord::get_db_block]
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: non-default rules taken off $ruled clock nets"

# GLOBAL ROUTE
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose
write_guides $build/route.guide

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $build/reports/groute_timing.rpt
report_checks -path_delay min -corner fast > $report
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format slack_only >> $report
  report_checks -path_delay min -corner $corner -format slack_only >> $report
}

# ANTENNAS
# The technology LEF states no antenna rule and the library has no diode, so repair can only be
# asked for where the check finds something
set antenna_report $build/reports/antenna_groute.rpt
set violations [check_antennas -report_file $antenna_report]
puts "route: $violations antenna violations at global route"
if {$violations > 0} { repair_antennas -iterations 5 -ratio_margin 20 }

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ROUTER VIOLATIONS
set handle [open $build/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $markers router violations"
set violations [check_antennas -report_file $build/reports/antenna.rpt]
puts "route: $violations antenna violations after detailed route"

write_db $build/6_route.odb
