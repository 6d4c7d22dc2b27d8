source flow/libraries.tcl
set out $::env(B0_DIR)
read_db $::env(B0_FROM)
source flow/eco_route.tcl
set_thread_count $::env(THREADS)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $out/reports

# Fill goes back in after the ECO, as in the final stage
remove_fillers
set cells_before [eco_cell_state $block]
set pins_before [eco_net_pins $block]

# PATCH COMMANDS
# Names come from the written netlist, where a bracket outside a port's name is plain; the database
# keeps it escaped.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
  if {$inst eq "NULL"} { error "eco_b0: instance $name is not in the database" }
  return $inst
}

# A port's own net joins only its port buffer, which placement keeps from repair (dont_touch). The synthesized
# netlist names the logic's net after the port, so a patch pin on such a net goes to the buffer's other side: the
# output of an input port's buffer, the input of an output port's buffer.
proc patch_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
    lappend ::new_nets $net
    return $net
  }
  if {[$net isDoNotTouch] && [llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match port_buffer* [$inst getName]]} continue
      if {[$iterm isInputSignal]} { return [[$inst findITerm Y] getNet] }
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc new_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "eco_b0: no master $master" }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  lappend ::new_cells $inst
  return $inst
}

set new_cells {}
set new_nets {}
set new_flops {}

proc eco_flop {name d qn} {
  set inst [new_cell $name SDFHx1_ASAP7_75t_L]
  [$inst findITerm D] connect [patch_net $d]
  [$inst findITerm QN] connect [patch_net $qn]
  lappend ::new_flops $inst
}

proc eco_cell {name master pins} {
  set inst [new_cell $name $master]
  foreach {pin net} $pins { [$inst findITerm $pin] connect [patch_net $net] }
}

set anchors {}
proc eco_reconnect {name pin net} {
  set inst [find_inst $name]
  dict set ::anchors [$inst getName] 1
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $net]
}

set removed 0
proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

source $::env(B0_PATCH)
puts "eco_b0: [llength $new_flops] flops and [expr {[llength $new_cells] - [llength $new_flops]}] gates added,\
  $removed dead gates removed"

# FIRST PLACES
# Each new cell starts at the weighted mean of the cells it shares a net with, over rounds in which new
# cells follow each other. Nets of more than 16 pins are left out. The old cells whose pins the patch
# moved weigh 20, because the paths from the new registers to them are the tight ones (the pass enable
# into the drain's range choice).
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        set share [expr {[dict exists $anchors [$neighbour getName]] ? 20.0 : 1.0}]
        lassign [inst_center $neighbour] x y
        set sum_x [expr {$sum_x + $share * $x}]
        set sum_y [expr {$sum_y + $share * $y}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} {
      $inst setLocation [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "eco_b0: [$inst getName] has no placed neighbour" }
}

# TAPS ON OLD NETS
# (net_driver gives the output pin on a net, or nothing)
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# A new cell that reads an old net far from its driver would hang its wire on the old driver, whose paths
# were closed without it (an AO21x1 in the drain's select once drove 37 fF at 595 ps this way). Such new
# loads are taken from a buffer of their own at the old driver, so that the old driver sees one short
# input. The buffer is BUFx4 past 80 um of distance and BUFx2 below it. Past 120 um a second BUFx4 halfway to
# the farthest load repeats the signal: on the fifth A0 build a BUFx4 tap 179 um from its one load drove 32 fF of
# routed wire, and the load's input slew at SS was 342 ps against the 320 ps limit. The repair below judges the
# new nets on placement estimates, which gave that wire too little resistance to catch it.
set old_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $new_nets $net] >= 0} continue
    set driver [net_driver $net]
    if {$driver eq "" || [lsearch -exact $new_cells [$driver getInst]] >= 0} continue
    dict lappend old_nets [$net getName] $iterm
  }
}
set taps 0
dict for {name loads} $old_nets {
  set net [$block findNet $name]
  set driver [[net_driver $net] getInst]
  lassign [inst_center $driver] driver_x driver_y
  set farthest 0
  foreach load $loads {
    lassign [inst_center [$load getInst]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} { set farthest $distance; set far_x $x; set far_y $y }
  }
  if {$farthest <= 25000} continue
  incr taps
  set master [expr {$farthest > 80000 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set tap [new_cell b0_eco_tap_$taps $master]
  set tap_net [patch_net b0_eco_tap_net_$taps]
  foreach load $loads {
    $load disconnect
    $load connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[$driver getLocation]
  $tap setPlacementStatus PLACED
  puts "eco_b0: tap $master on $name for [llength $loads] new loads, farthest [format %.1f [expr {$farthest / 1000.0}]] um\
    from [$driver getName]"
  if {$farthest > 120000} {
    set repeater [new_cell b0_eco_tap_repeater_$taps BUFx4_ASAP7_75t_R]
    set repeated_net [patch_net b0_eco_tap_repeated_net_$taps]
    foreach load $loads {
      $load disconnect
      $load connect $repeated_net
    }
    [$repeater findITerm A] connect $tap_net
    [$repeater findITerm Y] connect $repeated_net
    $repeater setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
    $repeater setPlacementStatus PLACED
    puts "eco_b0: repeater BUFx4_ASAP7_75t_R on $name halfway to its farthest new load"
  }
}
puts "eco_b0: $taps tap buffers"

# A new flop that drives more than four pins is taken at twice the drive
foreach flop $new_flops {
  if {[llength [[[$flop findITerm QN] getNet] getITerms]] > 5} {
    $flop swapMaster [$db findMaster SDFHx2_ASAP7_75t_L]
  }
}

# CLOCK LEAVES
# A new flop joins a leaf of the ungated register tree, whose buffers go back to the clock port without a
# clock gate. A gated leaf would stop the wait count while the head atomic waits. Only the tree builder's
# leaf nets count, not the split nets that hold sinks apart.

proc ungated {net} {
  for {set level 0} {$level < 40} {incr level} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set ungated_leaves {}
dict for {name sinks} $leaves {
  set net [$block findNet $name]
  if {[string match clknet_leaf_* $name] && [ungated $net]} { lappend ungated_leaves [list $net [inst_center [[net_driver $net] getInst]] $sinks] }
}
puts "eco_b0: [llength $ungated_leaves] ungated leaves of [dict size $leaves]"

# SCAN CHAINS
# Each chain is walked from its scan_in through buffers, inverters and flops to its scan_out. The walk from one
# flop to the next scan input or the scan_out port passes at most 32 cells: in the 1.1 release run at ef2255b the
# last flop of chain 2 reached its port through 7 repeaters and the port buffer, one more than the earlier bound of 8
# levels let the walk follow.
proc chain_step {net} {
  set pending [list $net]
  for {set level 0} {$level < 32 && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $net $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $net $iterm] }
        if {[regexp {^(BUF|HB|INV)} $master]} { lappend next [[$inst findITerm Y] getNet] }
      }
    }
    set pending $next
  }
  error "eco_b0: a scan chain ends at [$net getName]"
}

set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    lassign [chain_step $net] kind at pin
    if {$kind eq "port"} break
    set flop [$pin getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}
puts "eco_b0: chains before, [dict values $chain_length]"

# Each new flop joins one of the ungated leaves within 10 um of its nearest one, the leaf whose chain is
# shortest, at most three new flops to a leaf, and goes on the chain right after a flop of that leaf, so
# that its shift path stays on the leaf
set joined {}
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set distances {}
  foreach leaf $ungated_leaves {
    lassign [lindex $leaf 1] leaf_x leaf_y
    lappend distances [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set distances [lsort -real -index 0 $distances]
  set nearest [lindex $distances 0 0]
  set best ""
  foreach item $distances {
    lassign $item distance leaf
    if {$distance > $nearest + 10000} break
    lassign $leaf leaf_net center sinks
    if {[dict exists $joined [$leaf_net getName]] && [dict get $joined [$leaf_net getName]] >= 3} continue
    set previous ""
    foreach sink $sinks {
      if {![dict exists $chain_of [$sink getName]]} continue
      lassign [chain_step [[$sink findITerm QN] getNet]] kind at pin
      if {$kind eq "flop"} { set previous $sink; break }
    }
    if {$previous eq ""} continue
    set length [dict get $chain_length [dict get $chain_of [$previous getName]]]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $distance $leaf $previous] }
  }
  if {$best eq ""} { error "eco_b0: no ungated leaf with a chain flop near [$flop getName]" }
  lassign $best length distance leaf previous
  lassign $leaf leaf_net center sinks
  dict incr joined [$leaf_net getName]
  [$flop findITerm CLK] connect $leaf_net
  set chain [dict get $chain_of [$previous getName]]
  lassign [chain_step [[$previous findITerm QN] getNet]] kind at next_si
  $next_si disconnect
  [$flop findITerm SI] connect $at
  $next_si connect [[$flop findITerm QN] getNet]
  # The lower levels of the scan_en tree are kept from repair (dont_touch); the new flop joins its neighbour's leaf
  set se_net [[$previous findITerm SE] getNet]
  set kept [$se_net isDoNotTouch]
  $se_net setDoNotTouch 0
  [$flop findITerm SE] connect $se_net
  $se_net setDoNotTouch $kept
  dict set chain_of [$flop getName] $chain
  dict incr chain_length $chain
  puts "eco_b0: [$flop getName] on leaf [$leaf_net getName] ([format %.1f [expr {$distance / 1000.0}]] um),\
    chain $chain after [$previous getName]"
}
puts "eco_b0: chains after, [dict values $chain_length]"

# LEGALIZATION
set locked [eco_legalize $block $cells_before]
puts "eco_b0: $locked unchanged cells held in place"

# REPAIR OF THE NEW PATHS
# Wires of the unchanged nets come from the extraction of the start database, each corner's own, and the
# nets that the ECO adds or changes are estimated from their placement. read_spef replaces all of a
# corner's parasitics, so the estimate of those nets is merged into a copy of the extraction first
# (flow/spef_merge.py); read over the estimate, the extraction alone had left the new nets with their pin
# loads only. Every old cell and every old net is dont_touch meanwhile, so repair sizes and buffers only
# the patch's own cells and nets. Old nets stay out because repair's margins would otherwise reach old nets
# that pass sign-off near their limit (RSZ-3006 on a kept port buffer's net).
proc eco_parasitics {} {
  lassign [eco_changed_nets $::block $::cells_before $::pins_before] cells nets
  set handle [open $::out/parasitics_nets.txt w]
  foreach name $nets { puts $handle [string map {\\ ""} $name] }
  close $handle
  estimate_parasitics -placement -spef_file $::out/parasitics_estimate.spef
  foreach {corner spef} [list slow $::env(B0_SPEF) fast $::env(B0_FAST_SPEF)] {
    set merged $::out/parasitics_$corner.spef
    if {[catch {exec python3 flow/spef_merge.py --base $spef --estimate $::out/parasitics_estimate_$corner.spef \
                  --nets $::out/parasitics_nets.txt --out $merged} message]} {
      error "eco_b0: parasitics of corner $corner not merged: $message"
    }
    puts "eco_b0: $corner, $message"
    read_spef -corner $corner $merged
  }
}
eco_parasitics
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc

proc timing_line {label} {
  set figures {}
  foreach side {max min} {
    lappend figures "$side [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
    lappend figures "[sta::endpoint_violation_count $side] failing"
  }
  puts "eco_b0: $label [join $figures {, }]"
}

set new_pins [get_pins -of_objects [get_cells -filter "name =~ b0_eco_*"]]
foreach flop $new_flops { lappend new_pins {*}[get_pins -of_objects [sta::find_instance [$flop getName]]] }
proc new_path_slack {side} {
  set path [lindex [find_timing_paths -path_delay $side -through $::new_pins -group_path_count 1] 0]
  if {$path eq ""} { return "none" }
  format %.1f [expr {[$path slack] * 1e12}]
}
timing_line "before repair:"
puts "eco_b0: new paths before repair, setup [new_path_slack max] ps, hold [new_path_slack min] ps"

set old_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && ![[$inst getMaster] isBlock]} { lappend old_insts [sta::find_instance [$inst getName]] }
}
set_dont_touch $old_insts
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [lsearch -exact $new_nets $net] >= 0} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco_b0: [llength $old_insts] old cells and [llength $held_nets] old nets held from repair"
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQNx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
# The routed new paths read up to 59 ps slower than their merged estimate (B0 on the atomic-send A0:
# starve_active's input path, +44.3 ps estimated and -15.0 ps routed, at SS), since their long new wires are
# routed longer than their Steiner trees; repair keeps 65 ps of setup margin on the paths it may change.
set setup_margin 65
foreach step {
  {repair_design -slew_margin 10 -cap_margin 10}
  {repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_passes 20}
} {
  if {[catch $step message]} { error "eco_b0: [lindex $step 0] stopped: $message" }
}
foreach net $held_nets { $net setDoNotTouch 0 }
unset_dont_touch $old_insts
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
    lappend new_pins {*}[get_pins -of_objects [sta::find_instance [$inst getName]]]
  }
}

# HOLD DELAY CELLS
# Hold is mended by hand, with a delay cell in front of the first load on the path that is a new cell or
# that a new cell drives, such as an old flop's scan input behind a new flop; the startpoint is left alone.
# The cell is HB1, HB2 or HB4 by the amount missing against the 8 ps margin at the fast corner.
set hold_cells 0
# Each round reads the start database's extraction again first, since repair re-estimates the nets it visits
# from placement, and a path judged on those estimates alone can read far from its extracted figure.
for {set round 0} {$round < 8} {incr round} {
  eco_parasitics
  set path [lindex [find_timing_paths -path_delay min -through $new_pins -group_path_count 1] 0]
  if {$path eq "" || [$path slack] >= 8e-12} break
  set load ""
  foreach point [lrange [get_property $path points] 1 end] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm isOutputSignal]} continue
    set driver [net_driver [$iterm getNet]]
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0 ||
        ($driver ne "" && [lsearch -exact $new_cells [$driver getInst]] >= 0)} {
      set load $iterm
      break
    }
  }
  if {$load eq ""} { error "eco_b0: hold miss of [format %.1f [expr {[$path slack] * 1e12}]] ps with no new load on its path" }
  set missing [expr {8e-12 - [$path slack]}]
  set master [expr {$missing < 12e-12 ? "HB1xp67_ASAP7_75t_L" : ($missing < 25e-12 ? "HB2xp67_ASAP7_75t_L" : "HB4xp67_ASAP7_75t_L")}]
  set net [$load getNet]
  incr hold_cells
  set buffer [new_cell b0_eco_hold_$hold_cells $master]
  set buffered [patch_net b0_eco_hold_net_$hold_cells]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[[$load getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_pins {*}[get_pins -of_objects [sta::find_instance [$buffer getName]]]
  puts "eco_b0: hold [format %.1f [expr {[$path slack] * 1e12}]] ps, $master before [[$load getInst] getName]/[[$load getMTerm] getName]"
}
eco_parasitics
timing_line "after repair:"
puts "eco_b0: new paths after repair, setup [new_path_slack max] ps, hold [new_path_slack min] ps"
set report $out/reports/b0_placed_paths.rpt
report_checks -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -through $new_pins -group_path_count 5 -format full_clock_expanded >> $report

set locked [eco_legalize $block $cells_before]

# WIRES TO REDO
lassign [eco_changed_nets $block $cells_before $pins_before] changed_cells nets
set skip {}
foreach name $nets { dict set skip $name 1 }
set edge_nets [eco_tile_edge_nets $block $skip]
set clock_nets [eco_remove_wires $block [concat $nets $edge_nets]]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
puts "eco_b0: $changed_cells cells added, resized or moved, $added of them added"
puts "eco_b0: [llength $nets] changed nets and [llength $edge_nets] nets with a wire end on a tile edge to route,\
  $clock_nets of them clock nets"
set handle [open $out/reports/b0_nets.txt w]
puts $handle [join [concat $nets $edge_nets] \n]
close $handle
write_db $out/6_eco_unrouted.odb
