source flow/libraries.tcl
source flow/mirror.tcl
set build $::env(BUILD_DIR)
read_db $build/4_gpl.odb
read_sdc constraints/hekla_aob_func.sdc
# scan_en is left free here, so that it gets a buffer tree and the shift paths are timed too
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
estimate_parasitics -placement

source flow/scan_enable_tree.tcl

# TIE CELLS
# Synthesis gives each constant one tie cell, whose net can cross the core: scan_tie_low_0 joined a
# flop's D, two SRAMs and five output ports from one TIELOx1 and read 716 ps at SS after placement,
# where repair_design does not buffer it. Each load gets a tie cell of its own beside it instead.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
set ties 0
foreach inst [[ord::get_db_block] getInsts] { if {[string match TIE* [[$inst getMaster] getName]]} { incr ties } }
puts "place: $ties tie cells after one a load"
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The clock net is left to the tree builder. The scan_en tree's two upper levels cross the core, so repair
# may buffer those nets; the lower levels are then kept as built.
repair_design
foreach net $tree_nets {
  if {[regexp {scan_en_tree_net_[012]_} [$net getName]]} { $net setDoNotTouch 1 }
}

# TIMING REPAIR
# SLVT becomes available here, for the paths that LVT cannot close
unset_dont_use {*_SL}
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
repair_timing -setup -repair_tns 0 -max_passes 20

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement
mirror_cells
check_placement -verbose

# SLOW-CORNER REPORT
estimate_parasitics -placement
set report $build/reports/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec tail -8 $report]

# SCAN ENABLE SLEW
# Worst slew at the tree's sinks, by level, on placement estimates
proc scan_enable_slews {} {
  set worst {}
  foreach net [get_nets scan_en_tree_net_*] {
    regexp {scan_en_tree_net_(\d+)_} [get_full_name $net] -> level
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {![dict exists $worst $level] || $slew > [dict get $worst $level]} { dict set worst $level $slew }
    }
  }
  return [join [lmap level [lsort -integer [dict keys $worst]] { format "level %d %.1f ps" $level [dict get $worst $level] }] ", "]
}
puts "place: scan_en tree worst slew [scan_enable_slews]"

# Buffers added by repair need their supply pins joined
global_connect

write_db $build/4_place.odb
