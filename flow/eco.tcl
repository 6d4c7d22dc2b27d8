set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)

# ROUNDS
# A round reads a routed database and the extraction of it, and writes the repaired and rerouted one.
# The first reads 6_route; the second reads the first's result, so that it repairs with the routed wires of
# every net the first round changed, whose placement estimates had been optimistic.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_route"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_eco"}]
puts "eco: round from $from to $out"

# CORNERS
# Sign-off also times hold at TT, where scan paths missed on the routed database, so this stage
# reads the typical views beside the two corners of flow/libraries.tcl
set corners {slow fast typical}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${tag}_nldm_*.lib.gz]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

read_db $build/$from.odb
source flow/eco_route.tcl
source flow/clock_groups.tcl
set_thread_count $::env(THREADS)
source $platform/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M5
set block [ord::get_db_block]
file mkdir $build/reports

proc timing_line {label} {
  set figures {}
  foreach side {max min} {
    lappend figures "$side [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
    lappend figures "[sta::endpoint_violation_count $side] failing"
  }
  puts "eco: $label [join $figures {, }]"
}

# CELLS AND NETS BEFORE REPAIR
set cells_before [eco_cell_state $block]
set pins_before [eco_net_pins $block]

# PARASITICS OF THE ROUTED WIRES
# The extraction of the routed database, made in a session of its own, is read for every corner.
# Nets that repair changes are estimated from their placement. Incremental global routing is left
# out here, because both the guides kept in the database and a new global route miss pins of nets
# that repair touches (RSZ-0074, GRT-0703). The changed nets are routed globally once repair is done.
remove_fillers
est::set_parasitics_src placement
foreach corner $corners { read_spef -corner $corner $build/$from.spef }

# The port budgets count from the registers' mean clock arrival, which the SDC measures when it is
# read, so it is read after the parasitics
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
timing_line "before repair:"

# CLOCK LEAVES
# Sign-off bounds the clock slew at TT, and the routed wires of a leaf can read twice the estimate that the tree
# stage built it by (a 57 um leaf read 30.6 ps at SS before the route and 62.8 ps at TT after it). A leaf of registers
# only with a clock pin over 54 ps at TT is halved: its buffer moves to the centre of one half and a copy of it on the
# same input drives the other. On a net that also drives clock gates or buffers, the registers over 54 ps move to a
# copy of the driver at their centre instead (the enable flop of a range entry's field gate read 63.1 ps at TT on an
# 81 um net of the gates' tree). Either way the registers keep their depth in the tree. An SRAM's own clock buffer
# over 54 ps at its pin moves onto the pin, for legalization to place it beside (the tree stage's legalization had put
# one 37.6 um away, and its pin read 80.8 ps at TT). The changed nets are routed again with the rest.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {-> low high} [regexp -all -inline {([\d.]+):([\d.]+)} $text] { set worst [expr {max($worst, $high)}] }
  return $worst
}
set leaf_limit 54.0
set halved 0
set split 0
set moved_to_sram 0
set worst_leaf 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set points {}
  set slow_points {}
  set other 0
  set sram_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"} {
      set slew [typical_slew [get_pins "[$inst getName]/clk"]]
      set worst_leaf [expr {max($worst_leaf, $slew)}]
      if {$slew > $leaf_limit} { set sram_pin $iterm }
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { incr other; continue }
    set slew [typical_slew [get_pins "[$inst getName]/CLK"]]
    set worst_leaf [expr {max($worst_leaf, $slew)}]
    lappend points [pin_point $iterm]
    if {$slew > $leaf_limit} { lappend slow_points [lindex $points end] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  if {$sram_pin ne "" && [llength [$net getITerms]] == 2} {
    $driver setLocation {*}[lrange [pin_point $sram_pin] 1 2]
    $driver setPlacementStatus PLACED
    incr moved_to_sram
    puts "eco: [$driver getName] moved to the clock pin of [[$sram_pin getInst] getName]"
    continue
  }
  if {[llength $slow_points] == 0} continue
  if {$other == 0 && [llength $points] >= 2} {
    lassign [bisect $points 2] kept moved
  } else {
    set kept {}
    set moved $slow_points
  }
  set index [expr {$halved + $split}]
  set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco_${out}_$index"]
  set copy_net [odb::dbNet_create $block "clknet_eco_${out}_$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $moved {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $copy_net
  }
  $copy setLocation {*}[centre_of $moved]
  $copy setPlacementStatus PLACED
  if {[llength $kept]} {
    $driver setLocation {*}[centre_of $kept]
    $driver setPlacementStatus PLACED
    incr halved
    puts "eco: clock leaf [$net getName] of [llength $points] registers halved, [llength $slow_points] over $leaf_limit ps at TT"
  } else {
    incr split
    puts "eco: [llength $moved] registers over $leaf_limit ps at TT moved from [$net getName] to a copy of [$driver getName]"
  }
}
puts "eco: $halved clock leaves halved, $split nets' slow registers split off and $moved_to_sram SRAM clock buffers moved to their pins,\
  worst register or SRAM clock slew [format %.1f $worst_leaf] ps at TT before"

# PORT BUFFERS
# Placement gives every switching port its buffer; this finds any port that repair has left unbuffered
source flow/port_buffers.tcl
puts "eco: [buffer_ports $block] ports given a buffer"

# REPAIR, FUNCTIONAL MODE
# scan_en is held at 0 in this mode, so its tree is checked with the enable freed. A net that feeds
# two output ports' buffers stopped repair_design at RSZ-3006, since a kept buffer's input cannot
# be moved behind a new one, so the port buffers are open to change for this step only.
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
# The kept nets of the scan_en tree are opened as well: a sink that legalization moved away from the leaf it
# was grouped with (the SE pin of an ingress hold gate, 155 um from its leaf, read 384 ps at SS) can only
# be mended on its leaf net.
set port_buffers [lmap inst [$block getInsts] { if {![string match port_buffer* [$inst getName]]} continue; set inst }]
set tree_nets [lmap net [$block getNets] { if {![string match scan_en_tree_net_* [$net getName]] || ![$net isDoNotTouch]} continue; $net getName }]
foreach inst $port_buffers { $inst setDoNotTouch 0 }
foreach name $tree_nets { [$block findNet $name] setDoNotTouch 0 }
repair_design -slew_margin 10 -cap_margin 10
foreach inst $port_buffers { $inst setDoNotTouch 1 }
foreach name $tree_nets { set net [$block findNet $name]; if {$net ne "NULL"} { $net setDoNotTouch 1 } }
puts "eco: [llength $tree_nets] kept scan_en tree nets opened for repair_design"
set_case_analysis 0 [get_ports scan_en]
timing_line "after repair_design:"

source flow/margins.tcl
sram_hold_margin 15
# A pin's clock uncertainty replaces the clock's for setup as well as hold, so the SRAM clock pins that
# sram_hold_margin gives a hold uncertainty were timed with no setup uncertainty at all. The fourth A0 build's
# second round read +20.3 ps here and -17.7 ps on the same path, with the same delays, in the sign-off session:
# the 38 ps of the SDC's setup uncertainty. sram_hold_margin sets it as well, and the proc below sets it again
# after each read_sdc.
proc sram_setup_uncertainty {} {
  set_clock_uncertainty -setup 38 [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "name == clk"]
}
sram_setup_uncertainty
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
timing_line "after setup repair:"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
timing_line "after hold repair:"

# REPAIR, SHIFT MODE
# Setup is checked again against the functional constraints afterwards, because a shift hold buffer
# can sit on a functional path.
read_sdc constraints/hekla_aob_shift.sdc
sram_setup_uncertainty
timing_line "shift mode:"
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  timing_line "shift mode after hold repair:"
}
read_sdc constraints/hekla_aob_func.sdc
sram_setup_uncertainty
timing_line "functional mode again:"
report_checks -path_delay max -format full_clock_expanded > $build/reports/${out}_repaired_setup.rpt
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  timing_line "functional mode after setup repair:"
}

# LEGALIZATION
set locked [eco_legalize $block $cells_before]

# WIRES TO REDO
# Only the nets that repair changed lose their wires, with the few whose wires end on a router tile
# edge over their own pins (flow/eco_route.tcl). Every clock wire and every other signal wire stays.
lassign [eco_changed_nets $block $cells_before $pins_before] changed_cells nets
set skip {}
foreach name $nets { dict set skip $name 1 }
set edge_nets [eco_tile_edge_nets $block $skip]
set clock_nets [eco_remove_wires $block [concat $nets $edge_nets]]
puts "eco: $changed_cells cells added, resized or moved, $locked held in place"
puts "eco: [llength $nets] changed nets and [llength $edge_nets] nets with a wire end on a tile edge to route, $clock_nets of them clock nets"

# The database is written ahead of the router, so that routing can be run again alone
write_db $build/${out}_unrouted.odb

# DETAILED ROUTE
# The router took up to 33 GB on this design and the machine is shared, so it starts only once
# 25 GB are free. It ends after the guide iterations, as in flow/route.tcl.
proc available_gb {} {
  set handle [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $handle] -> kb
  close $handle
  return [expr {$kb / 1048576.0}]
}
while {[available_gb] < 25} {
  puts "eco: [format %.1f [available_gb]] GB available, waiting for 25"
  after 60000
}
# A round that changed no net keeps every wire and is not routed
if {[llength $nets] + [llength $edge_nets] == 0} {
  puts "eco: nothing changed, no routing"
  # The reroute stage after a round reads this report; with no route there is no marker in it
  set handle [open $build/reports/${out}_drc.rpt w]
  puts $handle "# $out: no net changed, no route ran, no router marker"
  close $handle
} else {
  set markers [eco_route $build/reports/${out}_drc.rpt]
  puts "eco: $markers router violations"
}
set violations [check_antennas -report_file $build/reports/antenna_${out}.rpt]
puts "eco: $violations antenna violations"

write_db $build/$out.odb
