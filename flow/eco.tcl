set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)

# CORNERS
# Sign-off also times hold at TT, where scan paths missed on the routed database, so this stage
# reads the typical views beside the two corners of flow/libraries.tcl
set corners {slow fast typical}
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${tag}_nldm_*.lib.gz] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

read_db $build/6_route.odb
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

# CELLS BEFORE REPAIR
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state $block]
set status_before {}
foreach inst [$block getInsts] { dict set status_before [$inst getName] [$inst getPlacementStatus] }

# PARASITICS OF THE ROUTED WIRES
# The extraction of the routed database, made in a session of its own, is read for every corner.
# Nets that repair changes are estimated from their placement. Incremental global routing is left
# out here, because both the guides kept in the database and a new global route miss pins of nets
# that repair touches (RSZ-0074, GRT-0703). The block is routed globally once repair is done.
remove_fillers
est::set_parasitics_src placement
foreach corner $corners { read_spef -corner $corner $build/6_route.spef }

# The port budgets count from the registers' mean clock arrival, which the SDC measures when it is
# read, so it is read after the parasitics
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
timing_line "before repair:"

# PORT BUFFERS
# Placement gives every switching port its buffer; this finds any port that repair has left unbuffered
source flow/port_buffers.tcl
puts "eco: [buffer_ports $block] ports given a buffer"

# REPAIR, FUNCTIONAL MODE
# scan_en is held at 0 in this mode, so its buffer tree, which misses the slew limit at the clock
# gates' SE pins, is repaired with the enable freed
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
timing_line "after repair_design:"

source flow/margins.tcl
sram_hold_margin 15
set setup_margin 20
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
timing_line "after setup repair:"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
timing_line "after hold repair:"

# REPAIR, SHIFT MODE
# With scan_en held at 1 OpenSTA passes no edge through the clock gates, so the gated flops' scan
# paths are timed with the enable freed, as in flow/cts_shift.tcl. Setup is then checked again
# against the functional constraints, because a shift hold buffer can sit on a functional path.
read_sdc constraints/hekla_aob_shift.sdc
unset_case_analysis [get_ports scan_en]
timing_line "shift mode:"
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  timing_line "shift mode after hold repair:"
}
read_sdc constraints/hekla_aob_func.sdc
timing_line "functional mode again:"
report_checks -path_delay max -format full_clock_expanded > $build/reports/eco_repaired_setup.rpt
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  timing_line "functional mode after setup repair:"
}

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells move
set cells_repaired [cell_state $block]
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [dict get $cells_repaired $name]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} { $inst setPlacementStatus [dict get $status_before $name] }
}
check_placement -verbose
global_connect

# CHANGED CELLS AND NETS
set cells_after [cell_state $block]
set added 0
set changed 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne $state} {
    incr changed
  }
}
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
puts "eco: $added cells added, $changed resized or moved, $removed removed, $locked held in place"

# WIRES TO REDO
# Every signal wire is taken off and the block is routed again from the global route. Routes that kept
# the untouched wires stopped with DRT-1231 at flop pins beside the supply stacks, on nets that repair
# had not changed, while the full route of the same cells finds access to every pin.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "eco: $rerouted nets to route again"

# GLOBAL ROUTE
# With the adjustments of flow/groute.tcl
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion_eco.rpt -verbose

# The database is written ahead of the router, so that routing can be run again alone
write_db $build/6_eco_unrouted.odb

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
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 6 -verbose 1

set handle [open $build/reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $markers router violations"
set violations [check_antennas -report_file $build/reports/antenna_eco.rpt]
puts "eco: $violations antenna violations"

write_db $build/6_eco.odb
