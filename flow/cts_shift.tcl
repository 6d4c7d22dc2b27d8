source flow/libraries.tcl
source flow/mirror.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_cts.odb
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M5
set_wire_rc -clock -layer M5

# The port reference is taken from the mean clock arrival as the SDC is read, so the clock wires
# need their parasitics by then
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_shift.sdc
source flow/margins.tcl
sram_hold_margin 15

# HOLD REPAIR, SHIFT MODE
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
estimate_parasitics -placement
repair_timing -hold -allow_setup_violations -max_buffer_percent 30

set_placement_padding -global -left 0 -right 0
detailed_placement
mirror_cells
check_placement -verbose
global_connect
write_db $build/5_cts.odb

# SHIFT REPORT
estimate_parasitics -placement
set report $build/reports/cts_shift.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $report
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format slack_only >> $report
  report_checks -path_delay min -corner $corner -format slack_only >> $report
}
report_design_area >> $report
puts [exec tail -8 $report]

