foreach variable {RC_GAP_ODB RC_GAP_PARASITICS RC_GAP_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "rc_gap: FAIL $variable is not set"
    exit 1
  }
}
set source $::env(RC_GAP_PARASITICS)
set out $::env(RC_GAP_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# SS CORNER
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]] { read_liberty $lib }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { read_liberty $lib_dir/$sram.lib }
read_db $::env(RC_GAP_ODB)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# PARASITICS
# Extraction is read from SPEF. An estimate uses the kit's layer RC, with the lines of RC_GAP_RC on top when it is
# given, and is written out as SPEF, so that its R and C per net can be set against extraction's. global_routing
# takes the guides stored in the database.
switch -- $source {
  placement - global_routing {
    source $platform/setRC.tcl
    if {[info exists ::env(RC_GAP_RC)] && $::env(RC_GAP_RC) ne ""} { source $::env(RC_GAP_RC) }
    set_routing_layers -signal M2-M7 -clock M4-M5
    estimate_parasitics -$source -spef_file $out.spef
  }
  default {
    if {![file exists $source]} {
      puts "rc_gap: FAIL no SPEF $source"
      exit 1
    }
    read_spef $source
  }
}
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc

# FIGURES
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
puts "rc_gap: $::env(RC_GAP_PARASITICS) setup worst [ps [sta::worst_slack_cmd max]] ps tns [ps [sta::total_negative_slack_cmd max]] ps failing [sta::endpoint_violation_count max]"

# ENDPOINT SLACK
set handle [open $out.slacks w]
set listed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} continue
  puts $handle "[get_full_name $pin] $slack"
  incr listed
}
close $handle
puts "rc_gap: $listed endpoint slacks in $out.slacks"

# WORST PATHS
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {net cap slew fanout} -digits 2 > $out.paths.rpt
