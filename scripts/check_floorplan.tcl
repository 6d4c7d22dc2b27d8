# TARGETS
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 4.0
set aspect_tolerance 0.05
set keep_out 1.08
set signal_top_layer 7
set supply_layers {M1 M2 M8 M9}
set strap_layers {M8 M9}
set scan_chains 16
set unscanned_count 4
set slvt_limit 32.0

set failures 0
proc report {ok name detail} {
  global failures
  if {$ok} { puts "PASS $name: $detail" } else { puts "FAIL $name: $detail"; incr failures }
}

foreach variable {SYNTH_NETLIST PLACED_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL inputs: $variable is not set or names no file"
    exit 1
  }
}

# UTILIZATION
# Cells and SRAMs of the synthesized netlist over the core, before buffers are removed or added
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { read_lef $platform/lef/$sram.lef }
read_verilog $::env(SYNTH_NETLIST)
link_design hekla_aob
set netlist [ord::get_db_block]
set dbu [expr {double([$netlist getDbUnitsPerMicron])}]
set area 0.0
foreach inst [$netlist getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACED_ODB)
set block [[$placed_db getChip] getBlock]
proc um {value} { return [expr {$value / double([$::block getDbUnitsPerMicron])}] }

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%% of %.1f um2 (target %.0f%% within %.0f point)" $utilization $core_area $target_utilization $utilization_tolerance]

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
report [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] outline \
  [format "core %.3f x %.3f um, height over width %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# SRAMS
set srams {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks $inst }
}
report [expr {[llength $srams] == 11 && [llength $banks] == 8}] sram_count "[llength $srams] SRAMs, [llength $banks] banks"

foreach inst $srams {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED}}] sram_placed/[$inst getName] \
    "[format {%.3f %.3f} [um [$box xMin]] [um [$box yMin]]] [$inst getOrient] [$inst getPlacementStatus]"
}

# Bank pairs: the four lowest banks of each column at the same heights, group 0 west
set columns [lsort -unique -integer [lmap inst $banks { [$inst getBBox] xMin }]]
set levels_ok [expr {[llength $columns] == 2}]
if {$levels_ok} {
  foreach column $columns {
    dict set heights $column [lsort -integer [lmap inst $banks { if {[[$inst getBBox] xMin] != $column} continue; [$inst getBBox] yMin }]]
  }
  set levels_ok [expr {[dict get $heights [lindex $columns 0]] eq [dict get $heights [lindex $columns 1]]}]
}
report $levels_ok bank_levels "bank columns at x [lmap column $columns { um $column }]"

# The channel lies between the two bank columns; every SRAM has its pins (left edge of the master) on it
set west_column_east [tcl::mathfunc::max {*}[lmap inst $banks { if {[[$inst getBBox] xMin] != [lindex $columns 0]} continue; [$inst getBBox] xMax }]]
set east_column_west [lindex $columns 1]
set channel_width [um [expr {$east_column_west - $west_column_east}]]
report [expr {$channel_width >= 14.0 + 2 * $keep_out}] channel [format "%.2f um between the bank columns" $channel_width]
foreach inst $srams {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set pin_edge [$box xMin]; set facing west }
    MY { set pin_edge [$box xMax]; set facing east }
    default { set pin_edge -1; set facing none }
  }
  set on_channel [expr {$pin_edge == $west_column_east || $pin_edge == $east_column_west}]
  report $on_channel sram_pins/[$inst getName] "pins face $facing at x [um $pin_edge]"
}

# Keep-outs: no row within the keep-out of an SRAM
set crowded {}
foreach inst $srams {
  set box [$inst getBBox]
  set margin [expr {round($keep_out * [$block getDbUnitsPerMicron]) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $margin && [$row_box xMax] > [$box xMin] - $margin &&
        [$row_box yMin] < [$box yMax] + $margin && [$row_box yMax] > [$box yMin] - $margin} {
      lappend crowded "[$inst getName]/[$row getName]"
    }
  }
}
report [expr {[llength $crowded] == 0}] keep_out "[llength $crowded] rows within $keep_out um of an SRAM [lrange $crowded 0 4]"

# PINS
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set sides {tl_* west fab_* east cfg_* north scan_* south clk west rst_n west}
set misplaced {}
set bank_heights [lsort -integer [lmap inst $banks { [$inst getBBox] yMin }]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} { lappend misplaced "$name unplaced"; continue }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + 100} { set side west } elseif {$x >= [$die xMax] - 100} { set side east } elseif {$y <= [$die yMin] + 100} { set side south } else { set side north }
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} {
      if {$side ne $expected} { lappend misplaced "$name $side" }
      break
    }
  }
  foreach layer_box [$pin getBoxes] {
    if {[[$layer_box getTechLayer] getRoutingLevel] > $signal_top_layer} { lappend misplaced "$name above M$signal_top_layer" }
  }
  if {$name in {clk rst_n} && abs($y - $core_middle) > 0.1 * [$core dy]} { lappend misplaced "$name off mid-height" }
  if {[regexp {^(tl_dat_data|fab_req_data)\[(\d+)\]$} $name -> bus bit]} {
    set chunk [expr {$bit / 128}]
    set low [lindex $bank_heights [expr {2 * $chunk}]]
    set high [expr {$low + [[[lindex $banks 0] getMaster] getHeight]}]
    if {$y < $low || $y > $high} { lappend misplaced "$name not level with chunk $chunk" }
  }
}
report [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins misplaced [lrange $misplaced 0 5]"

# ROUTING LAYERS
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
report [expr {$min_layer >= 1 && $max_layer == $signal_top_layer}] signal_layers "signals on routing levels $min_layer to $max_layer"

set strap_found {}
set stray {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { lappend stray "$net_name missing"; continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Via stacks come with small DRCFILL landing patches on the layers they cross
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $supply_layers} { lappend stray "$net_name on $layer" }
      if {$layer in $strap_layers} { dict set strap_found $net_name $layer 1 }
    }
  }
}
set straps_ok [expr {[llength $stray] == 0}]
foreach net_name {VDD VSS} {
  foreach layer $strap_layers {
    if {![dict exists $strap_found $net_name $layer]} { set straps_ok 0; lappend stray "$net_name has no $layer strap" }
  }
}
report $straps_ok supply_layers "straps on $strap_layers, rails on M1 and M2 [lsort -unique $stray]"

# SCAN CHAINS
# Follow each chain from scan_in through SI and QN to scan_out, across the buffers and hold cells that repair added
proc chain_step {net end} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end} { return end }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [[$inst findITerm QN] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next [chain_step [$output getNet] $end]
        if {$next ne "NULL"} { return $next }
      }
    }
  }
  return NULL
}
set chained 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end "scan_out\[$chain\]"
  set length 0
  while {$net ne "NULL" && $length <= 100000} {
    set net [chain_step $net $end]
    if {$net eq "end"} break
    if {$net eq "NULL"} { lappend chain_faults "chain $chain breaks after $length flops"; break }
    incr length
  }
  incr chained $length
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr plain }
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
report [expr {[llength $chain_faults] == 0 && $chained == $scan_flops && $plain == $unscanned_count}] scan_chains \
  "$chained of $scan_flops scan flops on $scan_chains chains, $plain plain flops left out [lrange $chain_faults 0 3]"

# THRESHOLD VOLTAGE
# Share of standard cells in SLVT on the database read; fill and tap cells are not counted
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
report [expr {$cells > 0 && $slvt_share <= $slvt_limit}] slvt_share \
  [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" $slvt $cells $slvt_share $slvt_limit]

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
