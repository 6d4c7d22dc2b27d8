# HOLD ROUND
# The last ECO round, on the closing round's rerouted database and its extraction: hold repair in both modes and the
# route of what it changes, and nothing else. The closing round's hold repair had judged the moved clock leaves by
# their placement estimates, and one scan input behind the moved gated leaf of drain output 1 read -17.4 ps at FF
# after the route. The session is that of flow/eco_close.tcl without its leaf moves and setup repair.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set from $::env(ECO_FROM)
set out $::env(ECO_OUT)
puts "hold: round from $from to $out"

# CORNERS, as in flow/eco.tcl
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
  puts "hold: $label [join $figures {, }]"
}

set cells_before [eco_cell_state $block]
set pins_before [eco_net_pins $block]

remove_fillers
est::set_parasitics_src placement
foreach corner $corners { read_spef -corner $corner $build/$from.spef }
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_func.sdc
timing_line "before repair:"

# REPAIR
set_dont_use {*x1p*_SL* *xp*_SL* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
source flow/margins.tcl
sram_hold_margin 15
proc sram_setup_uncertainty {} {
  set_clock_uncertainty -setup 38 [get_pins -of_objects [get_cells -filter "is_memory" *] -filter "name == clk"]
}
sram_setup_uncertainty
# repair_design first, since repair_timing alone stops in the global router's callback (flow/eco_close.tcl)
repair_design -slew_margin 10 -cap_margin 10
timing_line "after repair_design:"
set setup_margin 0
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
timing_line "after hold repair:"

# SHIFT MODE, then the functional constraints again, as in flow/eco.tcl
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

# LEGALIZATION AND WIRES TO REDO, as in flow/eco.tcl
set locked [eco_legalize $block $cells_before]
lassign [eco_changed_nets $block $cells_before $pins_before] changed_cells nets
set skip {}
foreach name $nets { dict set skip $name 1 }
set edge_nets [eco_tile_edge_nets $block $skip]
set clock_nets [eco_remove_wires $block [concat $nets $edge_nets]]
puts "hold: $changed_cells cells added, resized or moved, $locked held in place"
puts "hold: [llength $nets] changed nets and [llength $edge_nets] nets with a wire end on a tile edge to route, $clock_nets of them clock nets"
write_db $build/${out}_unrouted.odb

if {[llength $nets] + [llength $edge_nets] == 0} {
  puts "hold: nothing changed, no routing"
  set handle [open $build/reports/${out}_drc.rpt w]
  puts $handle "# $out: no net changed, no route ran, no router marker"
  close $handle
} else {
  set markers [eco_route $build/reports/${out}_drc.rpt]
  puts "hold: $markers router violations"
}
set violations [check_antennas -report_file $build/reports/antenna_${out}.rpt]
puts "hold: $violations antenna violations"
write_db $build/$out.odb
