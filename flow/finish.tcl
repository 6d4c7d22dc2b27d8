source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(FINAL_FROM).odb
set_thread_count $::env(THREADS)
file mkdir $build/reports

source flow/m8_pads.tcl

# FILL
# Plain fillers only, in each flavour that the rows hold. Decap cells carry M1 shapes that can break
# spacing to wires already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# DATABASE
# Written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def

# PARASITICS
# The kit has one set of extraction rules, which both corners read. The hand-off views are written by
# make views in sessions of their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops any drop analysis (PSM-0021). These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
foreach corner {slow fast} { read_spef -corner $corner $build/6_final.spef }
set report $build/reports/final_func.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -format full_clock_expanded >> $report
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format slack_only >> $report
  report_checks -path_delay min -corner $corner -format slack_only >> $report
  report_tns -digits 1 >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts [exec tail -40 $report]
