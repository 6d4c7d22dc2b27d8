# SCAN ENABLE TREE
# scan_en reaches every scan flop's SE and every clock gate's SE, about 17,500 pins over the whole core. Left to
# repair_design on placement estimates, the branches to the range-table entry gates reached 335 ps after routing,
# against the 320 ps limit. The tree is built here from the placed sinks instead: groups are split at their widest
# gap until each level's fanout and span limits hold, and each group gets a buffer at its centre. The nets below the
# root are then kept out of later repair, which would otherwise reshape them on each stage's estimates.
set scan_enable_levels {
  {16  12 BUFx4f_ASAP7_75t_R}
  {8   40 BUFx8_ASAP7_75t_R}
  {8  100 BUFx12f_ASAP7_75t_R}
  {6  220 BUFx16f_ASAP7_75t_R}
  {6 1000 BUFx16f_ASAP7_75t_R}
}

proc tree_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_span {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc tree_groups {points fanout limit} {
  lassign [tree_span $points] width height
  if {[llength $points] <= $fanout && $width + $height <= $limit} { return [list $points] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  # Cut near the middle by count, at the widest gap within the middle half, so groups stay even
  set count [llength $points]
  set cut [expr {$count / 2}]
  set widest -1
  for {set index [expr {max(1, $count / 4)}]} {$index <= [expr {max(1, 3 * $count / 4)}] && $index < $count} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $index }
  }
  return [concat [tree_groups [lrange $points 0 [expr {$cut - 1}]] $fanout $limit] \
    [tree_groups [lrange $points $cut end] $fanout $limit]]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_enable_port [$block findBTerm scan_en]
set root_net [$scan_enable_port getNet]
# The port buffer drives the root net; its loads are the tree's sinks
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
# Buffers that placement's repair left on the enable are taken out, and their loads become sinks
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match port_buffer* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [tree_sinks $output]]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set points [lmap iterm [tree_sinks $root_net] { tree_point $iterm }]
puts "scan_en tree: [llength $points] sinks on [$root_net getName]"

set tree_nets {}
set tree_buffers {}
set level 0
foreach spec $scan_enable_levels {
  lassign $spec fanout limit master_name
  if {[llength $points] <= 1} break
  set master [[ord::get_db] findMaster $master_name]
  set groups [tree_groups $points [expr {$fanout}] [expr {$limit * $units}]]
  set next {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    lappend next [tree_point [$buffer findITerm A]]
    lappend tree_nets $net
    lappend tree_buffers $buffer
    incr index
  }
  puts "scan_en tree: level $level, [llength $groups] $master_name"
  set points $next
  incr level
}
global_connect
