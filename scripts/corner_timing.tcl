foreach variable {TIMING_ODB TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "corner_timing: FAIL $variable is not set"
    exit 1
  }
}
set tag $::env(TIMING_CORNER)
if {$tag ni {SS FF TT}} {
  puts "corner_timing: FAIL TIMING_CORNER is $tag, not SS, FF or TT"
  exit 1
}
set mode [string map {hekla_aob_ {}} [file rootname [file tail $::env(TIMING_SDC)]]]
set report $::env(TIMING_REPORT)

# ONE CORNER
# Every view of the corner that flow/libraries.tcl reads for the slow and fast corners, and the SRAMs' typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${tag}_nldm_*.lib.gz]] { read_liberty $lib }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { read_liberty $lib_dir/$sram.lib }

read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# FIGURES
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
set label "$mode $tag"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  puts "corner_timing: $label $check wns [ps [expr {min($worst, 0)}]] ps worst [ps $worst] ps tns [ps $total] ps failing $failing"
}

# SLEW
# Liberty's max_transition binds (320 ps on the standard cells); report_check_types lists each pin over its limit
set slew_report "[file rootname $report]_slew.rpt"
report_check_types -max_slew -violators > $slew_report
set violators 0
set worst_slew 0.0
set worst_pin ""
set handle [open $slew_report]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
  incr violators
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $pin }
}
close $handle
puts "corner_timing: $label slew violators $violators worst [format %.1f $worst_slew] ps at $worst_pin"

# CLOCK SLEW
# Sign-off bounds the slew at the register and SRAM clock pins to 60 ps at TT
set clock_slew 0.0
set clock_pin ""
set clock_over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} { incr clock_over }
  if {$slew > $clock_slew} { set clock_slew $slew; set clock_pin [get_full_name $pin] }
}
foreach pin [get_pins -hierarchical */clk] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} { incr clock_over }
  if {$slew > $clock_slew} { set clock_slew $slew; set clock_pin [get_full_name $pin] }
}
puts "corner_timing: $label clock pin slew worst [format %.1f $clock_slew] ps at $clock_pin, $clock_over pins over 60 ps"

# SCAN ENABLE AT THE CLOCK GATES
set gate_slew 0.0
foreach pin [get_pins -hierarchical */SE] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set gate_slew [expr {max($gate_slew, [get_property $pin slew_max])}]
}
puts "corner_timing: $label clock-gate SE slew worst [format %.1f $gate_slew] ps"

# PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
