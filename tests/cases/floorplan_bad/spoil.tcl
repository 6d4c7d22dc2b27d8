read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# TURNED BANK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    # getBBox returns the instance's live box, so keep its corner as numbers before the turn moves it
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "spoiled: [$inst getName] turned to R0"
    break
  }
}

# PIN ON THE WRONG EDGE
set die [$block getDieArea]
set pin [lindex [[$block findBTerm tl_hdr_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] $y [$die xMax] [expr {$y + $height}]
puts "spoiled: tl_hdr_valid moved to the east edge"

# SLVT OVER THE LIMIT
set db [ord::get_db]
set cells [llength [$block getInsts]]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped > 0.4 * $cells} break
  # The final database keeps its port buffers and the scan_en tree dont_touch, and such a master can't be swapped
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  set fast [$db findMaster ${stem}SL]
  if {$fast ne "NULL" && [$inst swapMaster $fast]} { incr swapped }
}
puts "spoiled: $swapped cells swapped to SLVT"

write_db $::env(SPOILED_ODB)
