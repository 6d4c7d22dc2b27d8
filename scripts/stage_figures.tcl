# Cell count, cell area and utilization of a stage's database, with the hold, clock, port and scan_en buffers
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
set counts {cells 0 hold 0 clock 0 port 0 scan_en 0 slvt 0}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}]; continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* $name]} { dict incr counts hold }
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match BUF* $name] && [[$inst findITerm Y] getNet] ne "NULL" && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} { dict incr counts clock }
  if {[string match port_buffer* [$inst getName]]} { dict incr counts port }
  if {[string match scan_en_tree* [$inst getName]]} { dict incr counts scan_en }
}
puts [format "figures: %s cells %d, cell area %.0f um2, utilization %.2f%% (cells and SRAMs over core), hold cells %d, clock buffers %d, port buffers %d, scan_en tree %d, SLVT %d" \
  [file rootname [file tail $::env(FIGURES_ODB)]] [dict get $counts cells] $cell_area [expr {100 * ($cell_area + $sram_area) / $core_area}] \
  [dict get $counts hold] [dict get $counts clock] [dict get $counts port] [dict get $counts scan_en] [dict get $counts slvt]]
