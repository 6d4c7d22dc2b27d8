# CLOSING ECO ROUND
# The third round after the two repair rounds of flow/eco.tcl, on the second round's rerouted database and its
# extraction. It mends the two kinds of miss that the routed extraction of the atomic-send layout still showed after
# the second round (run record Atomic send priority and timed gated flops in shift):
# - port registers on clock leaves that arrive more than the limit after the mean (22 at SS, up to 69.5 ps, against
#   62.5 ps), all on ten leaves of the register tree whose parent nets reach them late,
# - setup on the few paths whose nets the second round had changed: repair judges a changed net by its placement
#   estimate, and the second round's +20.0 ps on its estimate read -24.1 ps on the same endpoint after the route.
# The sequence after the repair (hold in both modes, legalization with unchanged cells locked, and the route of the
# changed nets only) is that of flow/eco.tcl.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set from $::env(ECO_FROM)
set out $::env(ECO_OUT)
puts "close: round from $from to $out"

# CORNERS, as in flow/eco.tcl
set corners {slow fast typical}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${tag}_nldm_*.lib.gz]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

read_db $build/$from.odb
source flow/eco_route.tcl
source flow/port_registers.tcl
set_thread_count $::env(THREADS)
source $platform/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set block [ord::get_db_block]
file mkdir $build/reports

proc timing_line {label} {
  set figures {}
  foreach side {max min} {
    lappend figures "$side [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
    lappend figures "[sta::endpoint_violation_count $side] failing"
  }
  puts "close: $label [join $figures {, }]"
}

set cells_before [eco_cell_state $block]
set pins_before [eco_net_pins $block]

remove_fillers
est::set_parasitics_src placement
foreach corner $corners { read_spef -corner $corner $build/$from.spef }
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
timing_line "before repair:"

# LATE AND EARLY LEAVES OF PORT REGISTERS
# The latencies are those of sign-off's port budgets (::clock_arrival::measure, the mean of early and late at each
# register), at the slow and the fast corner. A leaf buffer of the builder (clkbuf_leaf_*) that clocks a port register
# more than leaf_limit ps from the mean at either corner takes its input from the input net of the nearest builder
# leaf whose registers all lie within donor_limit ps of the mean at both corners, within donor_reach um. Each donor
# net takes at most two such leaves. The leaf keeps its registers and its own wires; only its input moves.
set leaf_limit 45.0
set donor_limit 20.0
set donor_reach 60.0
lassign [::clock_arrival::measure clk] clock_name latencies means
set at_ports [port_register_clock_pins]
proc leaf_driver {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      if {[string match clkbuf_leaf_* [$driver getName]] && [string match BUF* [[$driver getMaster] getName]]} { return $driver }
      return ""
    }
  }
  return ""
}
# The instance that a clock net's tree starts from: the first driver above it that is not a buffer (the root port's
# net, a clock gate or a tree's own source). A leaf takes a donor's input only when both start from the same one.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq ""} { return "net [$net getName]" }
    if {![string match BUF* [[$driver getMaster] getName]]} { return "inst [$driver getName]" }
    set net [[$driver findITerm A] getNet]
  }
}
# The worst offset of each leaf's registers, and the leaves that clock a port register beyond the limit
set leaf_worst {}
set late_leaves {}
dict for {pin corners} $latencies {
  set name [get_full_name $pin]
  set driver [leaf_driver $pin]
  if {$driver eq ""} continue
  set worst 0.0
  foreach corner {slow fast} {
    if {![dict exists $corners $corner]} continue
    set offset [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  set leaf [$driver getName]
  if {![dict exists $leaf_worst $leaf] || abs($worst) > abs([dict get $leaf_worst $leaf])} { dict set leaf_worst $leaf $worst }
  if {[dict exists $at_ports $name] && abs($worst) > $leaf_limit} { dict set late_leaves $leaf 1 }
}
set donors {}
dict for {leaf worst} $leaf_worst {
  if {abs($worst) <= $donor_limit} { lappend donors $leaf }
}
set donor_use {}
set reparented 0
foreach leaf [lsort [dict keys $late_leaves]] {
  set driver [$block findInst $leaf]
  lassign [$driver getLocation] x y
  set best ""
  set best_distance [expr {$donor_reach * 1000}]
  set root [tree_root [[$driver findITerm A] getNet]]
  foreach donor $donors {
    set donor_inst [$block findInst $donor]
    set donor_net [[$donor_inst findITerm A] getNet]
    if {[tree_root $donor_net] ne $root} continue
    if {[dict exists $donor_use [$donor_net getName]] && [dict get $donor_use [$donor_net getName]] >= 2} continue
    lassign [$donor_inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} { set best $donor_inst; set best_distance $distance }
  }
  if {$best eq ""} {
    puts "close: no donor within $donor_reach um for $leaf ([format %+.1f [dict get $leaf_worst $leaf]] ps)"
    continue
  }
  set input [$driver findITerm A]
  set old_net [$input getNet]
  set new_net [[$best findITerm A] getNet]
  $input disconnect
  $input connect $new_net
  dict incr donor_use [$new_net getName]
  incr reparented
  puts "close: $leaf ([format %+.1f [dict get $leaf_worst $leaf]] ps) moved from [$old_net getName] to [$new_net getName],\
    the input of [$best getName] ([format %+.1f [dict get $leaf_worst [$best getName]]] ps), [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
puts "close: $reparented leaves of late or early port registers given an earlier or later input"
timing_line "after the leaf moves:"

# REPAIR
# flow/eco.tcl's dont-use list and SRAM clock uncertainties
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
source flow/margins.tcl
sram_hold_margin 15
proc sram_setup_uncertainty {} {
  set_clock_uncertainty -setup 38 [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "name == clk"]
}
sram_setup_uncertainty
# repair_design runs first, as in flow/eco.tcl. Without it, the first cell swap of repair_timing stopped the session
# with a segmentation fault in the global router's callback (GlobalRouter::addDirtyNet) on the second round's
# database, with or without the leaf moves.
repair_design -slew_margin 10 -cap_margin 10
timing_line "after repair_design:"
# The endpoints under the usual margin are repaired to that margin plus the gap that the second round showed
# between its estimate and the extraction (+20.0 against -24.1 ps). repair_timing repairs the worst share of the
# endpoints under its margin, so the share is set to reach those under the usual margin and no more.
set setup_margin 20
set gap 45
set hold_margin 10
set under_margin [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $setup_margin]]
set under_wide [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {$setup_margin + $gap}]]]
if {$under_margin > 0} {
  set share [expr {min(100, int(ceil(100.0 * $under_margin / $under_wide)))}]
  puts "close: $under_margin endpoints under $setup_margin ps and $under_wide under [expr {$setup_margin + $gap}] ps: repair of the worst $share%"
  repair_timing -setup -setup_margin [expr {$setup_margin + $gap}] -repair_tns $share
  timing_line "after setup repair:"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
timing_line "after hold repair:"

# SHIFT MODE, then the functional constraints again, as in flow/eco.tcl
read_sdc constraints/hekla_aob_shift.sdc
sram_setup_uncertainty
timing_line "shift mode:"
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  timing_line "shift mode after hold repair:"
}
read_sdc constraints/hekla_aob_func.sdc
sram_setup_uncertainty
timing_line "functional mode again:"
report_checks -path_delay max -format full_clock_expanded > $build/reports/${out}_repaired_setup.rpt

# LEGALIZATION AND WIRES TO REDO, as in flow/eco.tcl
set locked [eco_legalize $block $cells_before]
lassign [eco_changed_nets $block $cells_before $pins_before] changed_cells nets
set skip {}
foreach name $nets { dict set skip $name 1 }
set edge_nets [eco_tile_edge_nets $block $skip]
set clock_nets [eco_remove_wires $block [concat $nets $edge_nets]]
puts "close: $changed_cells cells added, resized or moved, $locked held in place"
puts "close: [llength $nets] changed nets and [llength $edge_nets] nets with a wire end on a tile edge to route, $clock_nets of them clock nets"
write_db $build/${out}_unrouted.odb

if {[llength $nets] + [llength $edge_nets] == 0} {
  puts "close: nothing changed, no routing"
  set handle [open $build/reports/${out}_drc.rpt w]
  puts $handle "# $out: no net changed, no route ran, no router marker"
  close $handle
} else {
  set markers [eco_route $build/reports/${out}_drc.rpt]
  puts "close: $markers router violations"
}
set violations [check_antennas -report_file $build/reports/antenna_${out}.rpt]
puts "close: $violations antenna violations"
write_db $build/$out.odb
