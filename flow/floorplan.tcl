source flow/libraries.tcl
set build $::env(BUILD_DIR)

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { read_lef $platform/lef/$sram.lef }
read_verilog $build/1_synth.v
link_design hekla_aob

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# MEASURED AREA
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# OUTLINE
# Fixed at RTL freeze (specification, section Floorplan and clocking, Outline): a 4:1 core, long edges west and
# east, sized once at 52% utilization of the frozen RTL's synthesized cell and SRAM area, 1,966 sites by 1,573 rows.
# The utilization printed below is this synthesis's, against that fixed outline.
set site_width 0.054
set row_height 0.270
set core_width [expr {1966 * $site_width}]
set core_height [expr {1573 * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SYNTHESIS BUFFERS
# The mapper strings BUFx2 chains on high-fanout nets; they go now and the placed repair rebuilds the trees
remove_buffers

# SRAM MASTERS
# Instances of one master, in the dictionary order of their names (u_bank_2 before u_bank_10)
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}
set banks [instances_of fakeram_256x128]
set header_store [instances_of fakeram_256x64]
set atomic_fields [instances_of fakeram7_128x64]
set atomic_operands [instances_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $header_store] != 1 || [llength $atomic_fields] != 1 || [llength $atomic_operands] != 1} {
  error "floorplan: expected 8 + 1 + 1 + 1 SRAMs, found [llength $banks] [llength $header_store] [llength $atomic_fields] [llength $atomic_operands]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set operands_width [um [[$atomic_operands getMaster] getWidth]]
set operands_height [um [[$atomic_operands getMaster] getHeight]]
set fields_height [um [[$atomic_fields getMaster] getHeight]]
set header_height [um [[$header_store getMaster] getHeight]]

# COLUMNS
# The 64x256 sits in the north-east corner over bank group 1 and the east band, so the east band is
# exactly its width less a bank's. The channel leaves 14 um of rows between the keep-outs.
set keep_out 1.08
set min_rows 14.0
set channel [expr {$min_rows + 2 * $keep_out}]
set east_band [expr {$operands_width - $bank_width}]
set group1_x [expr {$core_width - $east_band - $bank_width}]
set group0_x [expr {$group1_x - $channel - $bank_width}]
# Abutting SRAMs left the upper one's lowest read pin without router access, so each SRAM in a column
# keeps 20 M4 tracks from the next
set sram_gap 0.96
set bank_step [expr {$bank_height + $sram_gap}]
set stack_height [expr {4 * $bank_step + $header_height + $sram_gap + $fields_height}]
if {$stack_height > $core_height} { error "floorplan: group 0 stack of $stack_height um exceeds the core height $core_height um" }
puts [format "floorplan: west band %.2f um, group 0 at %.2f, channel %.2f um, group 1 at %.2f, east band %.2f um" \
  $group0_x $group0_x $channel $group1_x $east_band]

# place_macro puts the pins on M4 tracks, so y is rounded to 0.048 um on the side that stays in the core
proc place_sram {inst x y orientation {rounding ceil}} {
  global margin
  set x [expr {$margin + round($x / 0.054) * 0.054}]
  set y [expr {[tcl::mathfunc::$rounding [expr {($margin + $y) / 0.048}]] * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# BANKS
# Bank q and bank q+4 carry chunk q of a beat and sit level with each other, pins facing the channel
for {set q 0} {$q < 4} {incr q} {
  place_sram [lindex $banks $q] $group0_x [expr {$q * $bank_step}] MY
  place_sram [lindex $banks [expr {$q + 4}]] $group1_x [expr {$q * $bank_step}] R0
}

# SMALL SRAMS
# The header store and the atomic fields close bank group 0, pins east; the 64x256 takes the north-east corner, pins west
place_sram $header_store $group0_x [expr {4 * $bank_step}] MY
place_sram $atomic_fields $group0_x [expr {4 * $bank_step + $header_height + $sram_gap}] MY
place_sram $atomic_operands [expr {$core_width - $operands_width}] [expr {$core_height - $operands_height}] R0 floor

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out -halo_width_y $keep_out

# SHORT ROWS
# Rows left above a column that are too short for taps to serve are removed, taps and all
proc remove_short_rows {x0 x1 y0 y1} {
  global margin keep_out min_rows
  if {$y1 - $y0 <= 0 || $y1 - $y0 >= $min_rows} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round(($margin + $x0 - $keep_out) * $dbu)}]
  set right [expr {round(($margin + $x1 + $keep_out) * $dbu)}]
  set bottom [expr {round(($margin + $y0) * $dbu)}]
  set top [expr {round(($margin + $y1) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} { odb::dbRow_destroy $row }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} { odb::dbInst_destroy $inst }
  }
}
remove_short_rows $group0_x [expr {$group0_x + $bank_width}] $stack_height $core_height
remove_short_rows $group1_x [expr {$group1_x + $bank_width}] [expr {4 * $bank_step - $sram_gap}] [expr {$core_height - $operands_height}]

# PINS
# Each edge gets a list of {port target_y} (or x); pins keep their order and move apart to the spacing
proc place_edge {edge layer targets} {
  global margin core_width core_height die_width die_height
  set spacing 0.192
  set lower 2.0
  set upper [expr {($edge in {west east} ? $die_height : $die_width) - 2.0}]
  set placed {}
  set previous -1e9
  foreach item [lsort -real -index 1 $targets] {
    lassign $item port target
    set position [expr {max($target, $previous + $spacing, $lower)}]
    set previous $position
    lappend placed [list $port $position]
  }
  if {$previous > $upper} { error "place_edge: $edge pins run past the corner ($previous um)" }
  foreach item $placed {
    lassign $item port position
    set position [expr {round($position / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west  { set location [list 0.012 $position] }
      east  { set location [list [expr {$die_width - 0.012}] $position] }
      south { set location [list $position 0.012] }
      north { set location [list $position [expr {$die_height - 0.012}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.024 0.024} -force_to_die_boundary
  }
}

proc bus_ports {pattern} {
  return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]]
}

# Spread ports evenly over [low, high] in the given order
proc spread {ports low high} {
  set step [expr {($high - $low) / max([llength $ports], 1)}]
  set result {}
  set index 0
  foreach port $ports {
    lappend result [list $port [expr {$low + ($index + 0.5) * $step}]]
    incr index
  }
  return $result
}

set middle [expr {$margin + $core_height / 2.0}]
set west {}
set east {}
for {set q 0} {$q < 4} {incr q} {
  set low [expr {$margin + $q * $bank_step}]
  set high [expr {$low + $bank_height}]
  set chunk {}
  for {set bit [expr {$q * 128}]} {$bit < ($q + 1) * 128} {incr bit} { lappend chunk "tl_dat_data\[$bit\]" }
  lappend west {*}[spread $chunk $low $high]
  set chunk {}
  for {set bit [expr {$q * 128}]} {$bit < ($q + 1) * 128} {incr bit} { lappend chunk "fab_req_data\[$bit\]" }
  for {set bit [expr {$q * 16}]} {$bit < ($q + 1) * 16} {incr bit} { lappend chunk "fab_req_be\[$bit\]" }
  lappend east {*}[spread $chunk $low $high]
}

# Header and control pins share mid-height with the middle chunks
set west_control [concat {tl_hdr_valid tl_hdr_ready tl_dat_valid tl_dat_ready tl_dat_last clk rst_n} [bus_ports {tl_hdr_data*}]]
lappend west {*}[spread $west_control [expr {$middle - 20}] [expr {$middle + 20}]]
set east_control [concat {fab_req_valid fab_req_ready fab_req_last fab_own_valid fab_own_ready fab_ack_valid} \
  [bus_ports {fab_req_hdr*}] [bus_ports {fab_own_addr*}] [bus_ports {fab_own_id*}] [bus_ports {fab_ack_id*}]]
lappend east {*}[spread $east_control [expr {$middle - 25}] [expr {$middle + 25}]]

set north [spread [concat {cfg_rst_n cfg_in_valid cfg_in_sop} [bus_ports {cfg_in_data*}] [bus_ports {cfg_id*}] \
  {cfg_out_valid cfg_out_sop} [bus_ports {cfg_out_data*}]] 4.0 [expr {$die_width - 4.0}]]
set south [spread [concat [bus_ports {scan_in*}] {scan_en} [bus_ports {scan_out*}]] 4.0 [expr {$die_width - 4.0}]]

place_edge west M4 $west
place_edge east M4 $east
place_edge north M5 $north
place_edge south M5 $south

set unplaced [lmap bterm [$block getBTerms] { if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue; $bterm getName }]
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

write_db $build/2_floorplan.odb
