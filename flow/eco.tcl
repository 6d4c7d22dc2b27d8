source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M5
set block [ord::get_db_block]
file mkdir $build/reports

# PARASITICS OF THE ROUTED WIRES
# Repair reads the extracted wires of every net it does not touch
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner {slow fast} { read_spef -corner $corner $build/6_route.spef }

set report $build/reports/eco_before.rpt
close [open $report w]
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format slack_only >> $report
  report_checks -path_delay min -corner $corner -format slack_only >> $report
}
report_tns -digits 1 >> $report

# CELLS BEFORE REPAIR
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
set before [cell_state $block]

# REPAIR
# Setup at SS and hold at FF, as at global route
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 2 -max_buffer_percent 5
repair_timing -hold -allow_setup_violations -max_buffer_percent 5
repair_timing -setup -skip_last_gasp
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

# WIRES TO REDO
# Every net on a cell that was added, resized or moved loses its wire and is routed again
set after [cell_state $block]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

set handle [open $build/reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $markers router violations"

write_db $build/6_eco.odb
