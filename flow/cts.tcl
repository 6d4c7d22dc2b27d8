source flow/libraries.tcl
source flow/mirror.tcl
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
# LVT buffers, as the flops are LVT. The gated nets (a range entry's 50 field flops span up to
# 156 um of the column) have fewer than the builder's 200 sinks for clustering, so its H-tree stops
# once a branch has fewer sinks than the fanout limit, however long the branch. The default limit of
# 15 left leaves of 15 flops over 78 um (92 ps at TT). A limit of 8 adds a level there and in the
# upper levels of every tree. It is set on the design for the builder only and lifted before repair.
# Buffers every 40 um instead of 60 keep the branches' own slew low (a gated root drove 10 buffers
# over 130 um at 80 ps), and clock gates are clustered within 50 um, since the default of 168 um
# put two gates 171 um apart on one leaf.
set_max_fanout 8 [current_design]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 20 \
  -macro_clustering_max_diameter 50 -distance_between_buffers 40 -balance_levels
set_max_fanout 1000000 [current_design]

# GATED SUBTREES
# The builder clusters sinks only on nets of more than 200, so the gate of each range entry and atomic-queue slot got
# a bare H-tree: 3 buffers for an entry's 7 epoch flops, and 11 to 13 for the 50 fields, whose leaves held 4 flops on
# average and were split again where they spread over 40 um. Those trees are rebuilt here as one level of leaves.
# The flops are cut at the middle of their longer side into groups of at most 8, and a BUFx4f at each group's centre
# drives it. The flops stay where placement put them: an entry's fields follow their read ORs across the table, so a
# group spans up to 25 um by 30 um. Gathering each group into two columns at its centre packed up to 45 flops into a
# 4 um square, and the detailed route of that placement still had 2,409 violations, all in the table column, after its
# last iteration (release 1.0.1's route, without the rebuilt subtrees, had 1). Gathering whole entries in global placement raised the wirelength by a quarter
# to a half and did not converge. A gate with more than one leaf drives them through one BUFx12f beside it, because
# the leaves of a field gate reach 190 um along the column.
set gated_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
# A group wider than 45 um (half perimeter of its clock pins) gets a BUFx12f. In the 1.1 release run at ef2255b, 21
# BUFx4f leaves of 7 flops, each over 57 um, gave 45 clock pins 60.1 to 75.5 ps of slew at TT after the route
# (the limit is 60 ps); the 896 leaves up to 50 um stayed at or below 53.5 ps. With the routed wires kept, a BUFx12f on
# those 21 leaves read 35.8 to 56.9 ps, a BUFx6f up to 65.2 ps, and a BUFx16f at their trunks changed nothing. The
# gated groups are idle for most of the workload run (their 1,472 leaves drew 0.011 mW), so the size costs area
# rather than power. Groups halved to at most 40 um instead (2,747 leaves) left each trunk up to 18 leaves over up to
# 240 um, which read 355 ps at their leaves' inputs at TT after the route and put port registers 84.5 ps off the mean,
# so a routed leaf that still reads over 54 ps is halved by the ECO instead (flow/eco.tcl).
set gated_wide_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gated_wide_span [expr {45 * [$block getDbUnitsPerMicron]}]
set gated_trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc clock_subtree {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}
source flow/clock_groups.tcl
proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $arrivals clk slow]
}
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [slow_arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated_trees {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [clock_subtree [[$inst findITerm GCLK] getNet]] buffers sinks
  if {[llength $sinks] > 64} continue
  dict set gated_trees $inst [list $buffers $sinks]
}
set removed 0
set widest_group 0
set wide_leaves 0
set leaf_buffers 0
set trunk_buffers 0
dict for {gate tree} $gated_trees {
  lassign $tree buffers sinks
  set gated_net [[$gate findITerm GCLK] getNet]
  set points [lmap iterm $sinks { pin_point $iterm }]
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $gated_net} { odb::dbNet_destroy $output }
    incr removed
  }
  set groups [bisect $points [expr {int(ceil([llength $points] / 8.0))}]]
  if {[llength $groups] > 1} {
    set trunk [odb::dbInst_create $block $gated_trunk_master "clkbuf_gated_trunk_$trunk_buffers"]
    set trunk_net [odb::dbNet_create $block "clknet_gated_trunk_$trunk_buffers"]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $gated_net
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation {*}[$gate getLocation]
    $trunk setPlacementStatus PLACED
    set gated_net $trunk_net
    incr trunk_buffers
  }
  foreach group $groups {
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set group_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$group_span > $widest_group} { set widest_group $group_span }
    set master [expr {$group_span > $gated_wide_span ? $gated_wide_master : $gated_leaf_master}]
    if {$master eq $gated_wide_master} { incr wide_leaves }
    set buffer [odb::dbInst_create $block $master "clkbuf_gated_$leaf_buffers"]
    set leaf_net [odb::dbNet_create $block "clknet_gated_$leaf_buffers"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $leaf_net
    foreach point $group { [lindex $point 0] connect $leaf_net }
    $buffer setLocation {*}[centre_of $group]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "cts: [dict size $gated_trees] gated trees rebuilt, $removed buffers and loads removed, $trunk_buffers trunk and $leaf_buffers leaf buffers,\
  widest group [format %.1f [expr {double($widest_group) / [$block getDbUnitsPerMicron]}]] um (half perimeter), $wide_leaves leaves over 45 um given a BUFx12f"

# BUILDER LEAVES
# The builder's leaves that drive at most 8 flops and nothing else within 20 um (half perimeter, buffer included),
# with their masters. A longer leaf keeps its buffer: a BUFx4f on one of 44 um read 66 ps at SS and made its
# port registers (operand_write_data) the latest, 49 ps after the mean.
proc builder_leaves {} {
  set block [ord::get_db_block]
  set limit [expr {20 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr flops } else { incr other }
    }
    if {$driver eq "" || $other || $flops == 0 || $flops > 8} continue
    if {![regexp {^clkbuf_(leaf|split)_} [$driver getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $limit} continue
    lappend found [list $driver [$driver getMaster]]
  }
  return $found
}
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# GATE DELAY
# A rebuilt tree reaches its flops sooner than the rest of the tree reaches the other flops, since the builder had
# balanced its gate against the deeper tree. The gates on one clock net that lack about the same delay are moved
# behind a chain of buffers of that delay, placed among them, and each chain is lengthened or shortened by one
# buffer while its gates stay more than half a buffer off the aim.
set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer_delay 25e-12
set chain_buffers 0
proc chain_buffer {input} {
  global block chain_master chain_buffers
  set buffer [odb::dbInst_create $block $chain_master "clkbuf_gate_delay_$chain_buffers"]
  set net [odb::dbNet_create $block "clknet_gate_delay_$chain_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  incr chain_buffers
  return $buffer
}
proc shortfall {gate} {
  global gated_trees target
  return [expr {$target - [mean_arrival [lindex [dict get $gated_trees $gate] 1]]}]
}
proc move_gates {gates net} {
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
  }
}

estimate_parasitics -placement
set rebuilt {}
dict for {gate tree} $gated_trees { foreach iterm [lindex $tree 1] { dict set rebuilt $iterm 1 } }
set other_sinks {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {![dict exists $rebuilt $iterm]} { lappend other_sinks $iterm }
}
# The rebuilt groups hold 61% of the flops and so set the mean that the port budgets count from. They are aimed at
# the middle of the other flops' range (1st to 99th percentile) rather than at their mean, whose late end (the free
# tree's west leaves with operand_write_data) then lay 49 ps after the mean. The builder's leaves get their BUFx4f
# only after the SRAMs have copied them (LEAF SIZE), so the range is taken with those leaves resized, and the leaves
# are put back until then.
set leaves [builder_leaves]
foreach item $leaves { [lindex $item 0] swapMaster $leaf_master }
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [lsort -real [lmap iterm $other_sinks { slow_arrival $iterm }]]
set last [expr {[llength $arrivals] - 1}]
set target [expr {([lindex $arrivals [expr {$last / 100}]] + [lindex $arrivals [expr {$last - $last / 100}]]) / 2}]
foreach item $leaves { [lindex $item 0] swapMaster [lindex $item 1] }
estimate_parasitics -placement
set chains {}
set needs {}
dict for {gate tree} $gated_trees {
  set length [expr {int(round([shortfall $gate] / $buffer_delay))}]
  if {$length > 0} { dict lappend needs [list [[$gate findITerm CLK] getNet] $length] $gate }
}
dict for {key gates} $needs {
  lassign $key net length
  set points [lmap gate $gates { pin_point [$gate findITerm CLK] }]
  set chain {}
  for {set index 0} {$index < $length} {incr index} {
    set buffer [chain_buffer $net]
    $buffer setLocation {*}[centre_of $points]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  move_gates $gates $net
  lappend chains [list $chain $gates]
}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  set corrected {}
  foreach item $chains {
    lassign $item chain gates
    set mean [expr {[tcl::mathop::+ {*}[lmap gate $gates { shortfall $gate }]] / [llength $gates]}]
    set last [lindex $chain end]
    if {$mean > $buffer_delay / 2} {
      set buffer [chain_buffer [[$last findITerm Y] getNet]]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
      move_gates $gates [[$buffer findITerm Y] getNet]
      lappend chain $buffer
      incr changed
    } elseif {$mean < -$buffer_delay / 2} {
      set output [[$last findITerm Y] getNet]
      move_gates $gates [[$last findITerm A] getNet]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output
      set chain [lrange $chain 0 end-1]
      incr changed
    }
    if {[llength $chain]} { lappend corrected [list $chain $gates] }
  }
  set chains $corrected
  if {$changed == 0} break
}
set chained 0
foreach item $chains { incr chained [llength [lindex $item 0]] }
set late [llength [lmap gate [dict keys $gated_trees] { if {[shortfall $gate] > -$buffer_delay / 2} continue; set gate }]]
puts [format "cts: %d chains of %d buffers in front of the gates of rebuilt trees, aimed at %.1f ps (slow), %d gates later by half a buffer or more" \
  [llength $chains] $chained [sta::time_sta_ui $target] $late]

# CLOCK NET REPAIR
# Run here rather than in the builder: the builder's repair leaves the resizer holding the drivers of the trees that
# were just rebuilt, and its next repair stopped on a removed buffer (signal 11 in repair_design).
repair_clock_nets

# LEAF SPLIT
# A leaf whose sinks lie far apart, or far from its buffer, is split at the widest gap between the
# sinks until each group spans at most 40 um (half perimeter). The buffer and its balancing loads
# move to the middle of the first group, and each further group gets a copy of the buffer on the same
# input net, so the leaf keeps its depth and the balance of the tree is kept. The leaves of the gated
# subtrees are left as they are: each is a group of the bisection above with its buffer at the centre.
# Without this exception, 905 leaves were split or moved and 1,252 copies added on ungathered groups.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sink_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}
proc span {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc split_groups {points limit} {
  if {[span $points] <= $limit || [llength $points] < 2} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $index }
  }
  return [concat [split_groups [lrange $points 0 [expr {$cut - 1}]] $limit] \
    [split_groups [lrange $points $cut end] $limit]]
}
proc place_at_middle {inst points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $inst setPlacementStatus PLACED
}
set units [$block getDbUnitsPerMicron]
set split_limit [expr {40 * $units}]
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set points {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst]; continue }
    if {![sink_pin $iterm]} { incr other; continue }
    lappend points [list $iterm {*}[pin_center $iterm]]
  }
  if {$driver eq "" || $other || [llength $points] == 0} continue
  if {![string match clkbuf* [$driver getName]] || [string match clkbuf_gated_* [$driver getName]]} continue
  set driver_point [list "" {*}[pin_center [$driver findITerm Y]]]
  if {[span [concat $points [list $driver_point]]] > $split_limit} { lappend leaves [list $net $driver $dummies $points] }
}
set copies 0
foreach leaf $leaves {
  lassign $leaf net driver dummies points
  set input [[$driver findITerm A] getNet]
  set groups [split_groups $points $split_limit]
  foreach inst [concat [list $driver] $dummies] { place_at_middle $inst [lindex $groups 0] }
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$copies"]
    set copy_net [odb::dbNet_create $block "clknet_split_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_middle $copy $group
    incr copies
  }
}
puts "cts: [llength $leaves] leaves over 40 um split or moved, $copies buffer copies added"

# SRAMS ONTO THE REGISTER TREE
# Each SRAM takes its clock from the leaf net of the ungated register tree with a pin nearest to its
# own, so it is clocked with the flops. Its clock pin loads 25 fF, three times a leaf of eight flops,
# so it gets a copy of that leaf's buffer beside its pin rather than joining the leaf. The tree builder
# also gives the clock gates a tree of their own, whose leaves are early, so leaves are found by their
# flops and by a path to clk through buffers only.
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
  set driver ""
  foreach iterm [$best getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_sram_$name"]
  set copy_net [odb::dbNet_create $block "clknet_sram_$name"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $pin connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "cts: %s beside a copy of %s, whose nearest pin is %.1f um away" [$inst getName] [$driver getName] \
    [expr {$best_distance / double($units)}]]
}

# LEAF SIZE
# The builder drives every leaf with its root or tree buffer (BUFx24 or BUFx12f), far more than 8 flops within 20 um
# need. Leaves that drive flops only are given a BUFx4f, as the rebuilt ones have. This comes after the SRAMs have
# taken copies of their leaves, which keep the stronger buffer for the 25 fF pin.
set resized 0
foreach item [builder_leaves] {
  set driver [lindex $item 0]
  if {[$driver getMaster] eq $leaf_master} continue
  $driver swapMaster $leaf_master
  incr resized
}
puts "cts: $resized leaf buffers of the builder resized to BUFx4f"

source flow/scan_order.tcl

# SCAN ENABLE TREE AGAIN
# The tree builder moves the clock gates to their registers, up to 150 um from where the scan_en tree of the
# placement stage found their SE pins, so 68 of its leaves spanned more than 18 um on release 1.0.1 (up to 169 um).
# The tree is taken down and built again from the sinks' places now. The repair below buffers its upper levels
# as at placement, and the lower levels are then kept. The old tree is taken out by remove_buffers, because the
# resizer keeps a list of drivers that an instance destroyed in the database would leave stale (repair_design
# stopped on it with a segmentation fault).
set old_buffers {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {![llength [$net getBTerms]]} { $net setDoNotTouch 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {![string match port_buffer* [$inst getName]]} { lappend old_buffers [$inst getName] }
    lappend nets [[$inst findITerm Y] getNet]
  }
}
# remove_buffers with a name that matches nothing takes out every buffer of the design
if {![llength $old_buffers] || [llength [get_cells $old_buffers]] != [llength $old_buffers]} {
  error "cts: the scan_en tree's [llength $old_buffers] buffers are not all found by name"
}
remove_buffers {*}$old_buffers
source flow/scan_enable_tree.tcl

# PORT REFERENCE
# The SDC takes its port reference from the mean clock arrival when it is read. Read before the new
# clock nets have parasitics, it picks a register off the true mean (29 ps early at FF on the previous
# tree), and hold repair pads every port input by that much. The wires are estimated first, and again
# after the SDC's set_load.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
source flow/margins.tcl
sram_hold_margin 15
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Most SRAM data comes from flops behind clock gates, up to 90 ps ahead of a register leaf at FF, and the SRAM asks
# for 50 ps of hold on top, so on its leaf copy each input would need two or three delay cells. Each copy is
# therefore moved to an ungated clock net within 40 um that is earlier by up to the worst hold shortfall of its
# SRAM's inputs at FF, and placed beside that net's nearest pin. A move is kept only if the inputs' setup slack at
# SS stays above -60 ps, or falls by 80 ps at most where it was under 20 ps. The setup repair below takes that back,
# since the binding paths are buffer chains of a select (it took 218 endpoints from -193 ps to +10 ps with 176
# resized cells and 4 buffers). Otherwise a net at least 15 ps later is tried, ten rounds at most. Pessimism removal
# changes with the tap, so each round is timed rather than predicted. The read paths launch earlier and keep over
# 400 ps.
proc pin_arrivals {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} { return {} }
  return [dict map {corner time} [dict get $found clk] { sta::time_sta_ui $time }]
}
proc input_slacks {inst} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name != clk"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold} { set hold $slack }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup} { set setup $slack }
  }
  return [list $hold $setup]
}
proc move_copy {copy net x y} {
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}
sta::worst_slack_cmd max
set tap_reach [expr {40 * $units}]
set tap_setup_allowance 80
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [string match clknet_sram_* [$net getName]] || ![ungated $net]} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} continue
  set arrivals [pin_arrivals [get_pins "[[$driver getInst] getName]/Y"]]
  if {![dict size $arrivals]} continue
  lappend taps [list $net [dict get $arrivals fast] [lmap iterm [$net getITerms] { pin_center $iterm }]]
}

# Candidates of each SRAM, the earliest first
set pending {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set copy ""
  foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set copy [$iterm getInst] } }
  lassign [input_slacks $inst] hold setup
  if {$hold >= 0} continue
  set copy_arrival [dict get [pin_arrivals [get_pins "[$copy getName]/A"]] fast]
  lassign [pin_center $pin] x y
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival points
    set shift [expr {$copy_arrival - $arrival}]
    if {$shift < 5 || $shift > 5 - $hold} continue
    set nearest ""
    set distance 1e18
    foreach point $points {
      set here [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$here < $distance} { set distance $here; set nearest $point }
    }
    if {$distance <= $tap_reach} { lappend candidates [list $net $shift {*}$nearest] }
  }
  lassign [$copy getLocation] copy_x copy_y
  dict set pending $inst [list $copy [[$copy findITerm A] getNet] $copy_x $copy_y $hold $setup \
    [lsort -real -decreasing -index 1 $candidates] 1e9]
}

# Rounds of moves, each timed
for {set round 0} {$round < 10 && [dict size $pending]} {incr round} {
  dict for {inst state} $pending {
    lassign $state copy original copy_x copy_y hold setup candidates tried
    set candidates [lmap candidate $candidates { if {[lindex $candidate 1] > $tried - 15} continue; set candidate }]
    if {![llength $candidates]} {
      move_copy $copy $original $copy_x $copy_y
      dict unset pending $inst
      continue
    }
    lassign [lindex $candidates 0] net shift x y
    move_copy $copy $net $x $y
    dict set pending $inst [list $copy $original $copy_x $copy_y $hold $setup [lrange $candidates 1 end] $shift]
  }
  estimate_parasitics -placement
  dict for {inst state} $pending {
    lassign $state copy original copy_x copy_y hold setup candidates tried
    lassign [input_slacks $inst] new_hold new_setup
    if {$new_setup >= min($setup, 20) - $tap_setup_allowance && $new_hold >= $hold + 5} {
      puts [format "cts: %s clock moved to %s, input hold %.1f to %.1f ps, setup %.1f to %.1f ps" [$inst getName] \
        [[[$copy findITerm A] getNet] getName] $hold $new_hold $setup $new_setup]
      dict unset pending $inst
    }
  }
}
dict for {inst state} $pending {
  lassign $state copy original copy_x copy_y
  move_copy $copy $original $copy_x $copy_y
}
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
# A chain now starts and ends wherever the walk of the tree takes it, up to 400 um from its scan ports, so the scan
# port buffers are opened while the nets to and from them are buffered
set scan_port_buffers [lmap inst [$block getInsts] { if {![string match port_buffer_scan_* [$inst getName]]} continue; set inst }]
foreach inst $scan_port_buffers { $inst setDoNotTouch 0 }
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach inst $scan_port_buffers { $inst setDoNotTouch 1 }
foreach net $tree_nets {
  if {[regexp {scan_en_tree_net_[012]_} [$net getName]]} { $net setDoNotTouch 1 }
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp

# HOLD REPAIR, FUNCTIONAL MODE
# The HB delay cells serve hold only. Repair may not spend setup slack, so the delay goes on the
# short branch of a net and not on a path that setup needs.
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
repair_timing -hold -max_buffer_percent 30

set_placement_padding -global -left 0 -right 0
detailed_placement
mirror_cells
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

