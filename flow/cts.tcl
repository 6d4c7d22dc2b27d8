source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/4_place.odb
read_sdc constraints/hekla_aob_func.sdc
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
file mkdir $build/reports
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on M4 and M5 only. Their RC differ by under 10%, so M5 stands for both. The
# platform's clock estimate (51 ohm/um) is over twice the real layers' and would overbuild the tree.
set_routing_layers -signal M2-M7 -clock M4-M5
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the eleven SRAMs on a macro tree of their own and clock them well
# before the flops. They come off the clock now and go onto the register tree's leaves afterwards.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} { error "cts: [$inst getName] is not clocked by clk" }
  $pin disconnect
  lappend srams $inst
}
if {[llength $srams] != 11} { error "cts: expected 11 SRAMs, found [llength $srams]" }

# TREE
# LVT buffers, as the flops are LVT. BUFx12f at every level is meant to keep the leaf slew under the
# 60 ps limit at the typical corner with 16 sinks a cluster. 21,300 flops over 50,000 um2 put 16 of
# them within about 8 um, so a 20 um diameter bounds the odd sparse cluster without splitting dense ones.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -distance_between_buffers 60 -balance_levels -repair_clock_nets

# SRAMS ONTO THE REGISTER TREE
# Each SRAM joins the leaf net of the ungated register tree with a pin nearest to its own, so it is
# clocked with the flops and its stub stays short. The tree builder also gives the clock gates a
# tree of their own, whose leaves are early, so leaves are found by their flops and by a path to clk
# through buffers only.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaf_pins {}
set leaf_nets {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops == 0 || ![ungated $net]} continue
  lappend leaf_nets $net
  foreach iterm [$net getITerms] { lappend leaf_pins [list $net {*}[pin_center $iterm]] }
}
puts "cts: [llength $leaf_nets] leaf nets on the ungated register tree"
if {[llength $leaf_pins] == 0} { error "cts: no leaf net of the ungated register tree found" }
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [pin_center $pin] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_pins {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  $pin connect $best
  puts [format "cts: %s on %s, %.1f um from its nearest pin" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source flow/scan_order.tcl

set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt

# TREE REPORT
# Mean arrival of the flops on the free tree, of those behind clock gates, and of the SRAMs
lassign [::clock_arrival::measure clk] name pins means
dict for {corner mean} $means {
  set groups {free {} gated {}}
  dict for {pin corners} $pins {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set group [expr {$net in $leaf_nets ? "free" : "gated"}]
    dict lappend groups $group [sta::time_sta_ui [dict get $corners $corner]]
  }
  set line [format "cts: %s mean %.1f ps" $corner [sta::time_sta_ui $mean]]
  dict for {group values} $groups {
    if {[llength $values] == 0} continue
    append line [format ", %s flops %d from %.1f to %.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts $line
}
foreach inst $srams {
  set pin [lindex [get_pins [$inst getName]/clk] 0]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  puts "cts: [$inst getName] clock at [dict map {corner time} $arrivals { format %.1f [sta::time_sta_ui $time] }] ps"
}

# SETUP REPAIR
# SLVT is free from here, for the paths that LVT cannot close
unset_dont_use {*_SL}
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp

# HOLD REPAIR, FUNCTIONAL MODE
# The HB delay cells serve hold only. Repair may not spend setup slack, so the delay goes on the
# short branch of a net and not on a path that setup needs.
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
repair_timing -hold -max_buffer_percent 30

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/5_1_cts.odb

# FUNCTIONAL REPORT
estimate_parasitics -placement
set report $build/reports/cts_func.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $report
report_checks -path_delay max -corner slow -path_group clk -format full_clock_expanded >> $report
foreach corner {slow fast} {
  set handle [open $report a]
  puts $handle "corner $corner"
  close $handle
  report_checks -path_delay max -corner $corner -format slack_only >> $report
  report_checks -path_delay min -corner $corner -format slack_only >> $report
}
report_tns -digits 1 >> $report
report_design_area >> $report
puts [exec tail -12 $report]

