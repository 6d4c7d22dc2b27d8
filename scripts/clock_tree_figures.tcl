set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach variable {FIGURES_ODB FIGURES_CORNER} {
  if {![info exists ::env($variable)]} {
    puts "figures: FAIL $variable is not set"
    exit 1
  }
}
if {![file exists $::env(FIGURES_ODB)]} {
  puts "figures: FAIL $::env(FIGURES_ODB) names no file"
  exit 1
}
set corner $::env(FIGURES_CORNER)

# LIBRARIES
# Clock slew is judged at the typical corner, loaded alone as sign-off does; timing at SS and FF together
if {$corner eq "typical"} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz]] { read_liberty $lib }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { read_liberty $lib_dir/$sram.lib }
} elseif {$corner eq "slow-fast"} {
  source flow/libraries.tcl
} else {
  puts "figures: FAIL FIGURES_CORNER is typical or slow-fast, not $corner"
  exit 1
}

# PARASITICS AND CONSTRAINTS
# The SDC takes its port reference from the mean clock arrival, so the clock wires are estimated
# before it is read, and everything again after its set_load
read_db $::env(FIGURES_ODB)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# CLOCK NETWORK
# Every load below clk, through buffers, inverters and clock gates
set sinks {}
set gates {}
set buffer_inputs {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend buffer_inputs $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend gates $name
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    } else {
      dict set sinks $name [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    }
  }
}
if {![dict size $sinks]} {
  puts "figures: FAIL no register below clk"
  exit 1
}

# CLOCK SLEW
if {$corner eq "typical"} {
  set groups [list register_clock_pins [dict keys [dict filter $sinks value register]] \
    sram_clock_pins [dict keys [dict filter $sinks value sram]] gate_clock_pins $gates buffer_inputs $buffer_inputs]
  foreach {label names} $groups {
    set worst 0
    set worst_pin ""
    set over_60 0
    set over_50 0
    foreach name $names {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > 60} { incr over_60 }
      if {$slew > 50} { incr over_50 }
      if {$slew > $worst} { set worst $slew; set worst_pin $name }
    }
    puts [format "figures: typical %s %d, slew up to %.1f ps at %s, %d over 60 ps, %d over 50 ps" \
      $label [llength $names] $worst $worst_pin $over_60 $over_50]
  }
  exit
}

# SETUP AND HOLD
foreach corner {slow fast} {
  puts "figures: $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns -digits 1
report_tns -min -digits 1

# CLOCK-GATE ENABLES
set worst 1e9
set worst_pin ""
set negative 0
foreach name $gates {
  set enable [get_pins [file dirname $name]/ENA]
  set slack [get_property $enable slack_max]
  if {$slack < 0} { incr negative }
  if {$slack < $worst} { set worst $slack; set worst_pin [get_full_name $enable] }
}
puts [format "figures: %d clock gates, enable setup slack down to %.1f ps at %s, %d negative" \
  [llength $gates] $worst $worst_pin $negative]
report_checks -path_delay max -corner slow -to [get_pins $worst_pin] -format full_clock_expanded

# CELLS
set families {}
foreach inst [$block getInsts] {
  regexp {^([A-Za-z]+)} [[$inst getMaster] getName] -> family
  dict incr families $family
}
set delay_cells 0
dict for {family count} $families { if {[string match HB* $family]} { incr delay_cells $count } }
set taps [expr {[dict exists $families TAPCELL] ? [dict get $families TAPCELL] : 0}]
set total [llength [$block getInsts]]
puts [format "figures: %d instances, %d without taps, %d HB delay cells, %d clock buffer and inverter inputs" \
  $total [expr {$total - $taps}] $delay_cells [llength $buffer_inputs]]
