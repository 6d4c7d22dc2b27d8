# CLOCK SINK GROUPS
# A point is {iterm x y} in database units
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc bisect {points count} {
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set left [expr {$count / 2}]
  set cut [expr {min($left * 8, max([llength $points] - ($count - $left) * 8, round([llength $points] * double($left) / $count)))}]
  return [concat [bisect [lrange $points 0 [expr {$cut - 1}]] $left] [bisect [lrange $points $cut end] [expr {$count - $left}]]]
}
proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
