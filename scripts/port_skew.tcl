source flow/libraries.tcl

foreach variable {SKEW_ODB SKEW_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "port_skew: FAIL $variable is not set or names no file"
    exit 1
  }
}
read_db $::env(SKEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)

# PARASITICS
# Extracted ones when given, one file a corner, else the placement estimate
if {[info exists ::env(SKEW_SPEF_SLOW)] && $::env(SKEW_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(SKEW_SPEF_SLOW)
  read_spef -corner fast $::env(SKEW_SPEF_FAST)
  set parasitics extracted
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

# LIMIT
# 5% of the period or 30 ps, whichever is larger, unless SKEW_LIMIT_PS is given
set clock [get_clocks clk]
set period_ps [expr {[sta::time_sta_ui [$clock period]]}]
set limit_ps [expr {max(0.05 * $period_ps, 30.0)}]
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} { set limit_ps $::env(SKEW_LIMIT_PS) }

# PORT REGISTERS
source flow/port_registers.tcl
set at_ports [port_register_clock_pins]

# ARRIVALS
# The register latencies are those that the port budgets count from (at_mean_arrival): the mean of
# early and late at each flop's active edge, SRAMs and clock gates left out
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} {
  puts "port_skew: FAIL clk has no propagated arrival at any register"
  exit 1
}
set failed 0
set measured 0
dict for {corner mean} $means {
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  dict for {pin corners} $pins {
    set label [get_full_name $pin]
    if {![dict exists $at_ports $label] || ![dict exists $corners $corner]} continue
    incr count
    set offset [expr {abs([sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui $mean])}]
    if {$offset > $limit_ps} { incr over }
    if {$offset > $worst} { set worst $offset; set worst_pin $label }
  }
  if {$count == 0} {
    puts "port_skew: FAIL $corner: no port register has an arrival"
    set failed 1
    continue
  }
  incr measured
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  if {$over} { set failed 1 }
  puts [format "port_skew: %s %s: mean %.1f ps, worst %.1f ps off at %s, %d of %d port registers over %.1f ps (%s parasitics)" \
    $verdict $corner [sta::time_sta_ui $mean] $worst $worst_pin $over $count $limit_ps $parasitics]
}
if {$failed || $measured == 0} { exit 1 }
