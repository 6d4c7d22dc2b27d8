source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/6_groute.odb
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M5

# ANTENNAS
# The technology LEF states no antenna rule and the library has no diode, so repair can only be
# asked for where the check finds something
set antenna_report $build/reports/antenna_groute.rpt
set violations [check_antennas -report_file $antenna_report]
puts "route: $violations antenna violations at global route"
if {$violations > 0} { repair_antennas -iterations 5 -ratio_margin 20 }

# DETAILED ROUTE
# The router ends after its guide iterations. In both full runs the stubborn-tile iteration that followed, with 39
# violations left, grew from 30 to over 47 GB within two minutes and was stopped by the kernel, at 9 and at 6 threads.
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 6 -verbose 1

# ROUTER VIOLATIONS
set handle [open $build/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $markers router violations"
set violations [check_antennas -report_file $build/reports/antenna.rpt]
puts "route: $violations antenna violations after detailed route"

write_db $build/6_route.odb
