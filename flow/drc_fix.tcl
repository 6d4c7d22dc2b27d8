# ROUTER VIOLATIONS
# The detailed router can leave a signal wire against a fixed shape, such as a grid via pad, and its
# later passes keep it there. The signal nets named in its report lose their wires and are routed
# again, up to three times, while the count falls.
proc reroute_violations {block drc_report} {
  set markers [drc_markers $drc_report]
  for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $name 1
    }
    if {![dict size $nets]} {
      puts "drc_fix: no signal net among the $markers violations"
      break
    }
    set clock_nets [eco_remove_wires $block [dict keys $nets]]
    puts "drc_fix: round $round, [dict size $nets] nets routed again ($clock_nets clock nets): [dict keys $nets]"
    set drc_report [file rootname $drc_report]_fix$round.rpt
    set before $markers
    set markers [eco_route $drc_report]
    puts "drc_fix: round $round, $markers router violations"
    if {$markers >= $before} break
  }
  return $markers
}

proc drc_markers {drc_report} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $markers
}
