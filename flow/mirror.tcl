# MIRRORING
# optimize_mirroring gave a few cells another orientation from run to run, from the same database and thread count and
# with address randomization off as well (run record Rebuild repeatability). Its candidate order among nets of equal
# length is not fixed, and it keeps a flip that leaves the length equal. Cells are therefore flipped here, in the
# database's instance order, and only where the flip shortens the half-perimeter of the cell's nets.
proc mirror_cells {{max_pins 100}} {
  set block [ord::get_db_block]

  # NETS THAT COUNT
  set counted [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > $max_pins} continue
    dict set counted [$net getName] 1
  }

  set flipped 0
  set gain 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isCore] || [[$inst getMaster] isBlock]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $counted [$net getName]]} continue
      if {$net ni $nets} { lappend nets $net }
    }
    if {$nets eq {}} continue

    set before [mirror_length $nets]
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set after [mirror_length $nets]
    if {$after < $before} {
      incr flipped
      incr gain [expr {$before - $after}]
    } else {
      $inst setLocationOrient $orient
    }
  }
  set units [$block getDbUnitsPerMicron]
  puts [format "mirror: %d cells flipped, half-perimeter %.1f um shorter" $flipped [expr {double($gain) / $units}]]
}

proc mirror_length {nets} {
  set length 0
  foreach net $nets {
    set box [$net getTermBBox]
    incr length [expr {[$box dx] + [$box dy]}]
  }
  return $length
}
