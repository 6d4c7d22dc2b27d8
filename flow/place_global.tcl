source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/3_scan.odb
read_sdc constraints/hekla_aob_func.sdc
# scan_en is left free here, so that it gets a buffer tree and the shift paths are timed too
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# ROUTING LAYERS
# M1 carries only cell pins, M8 and M9 only the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# CELL CHOICE
# Buffers from here on are LVT or RVT; SLVT is left to timing repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# scan_en's buffer waits until after placement, which would pull it to the middle of its 17,000 loads
source flow/port_buffers.tcl
puts "place: [buffer_ports $block scan_en] ports given a buffer"

# PLACEMENT
# The timing-driven repair may buffer the net in front of an output port's buffer, which stopped it at RSZ-3006 while
# that buffer was kept (fab_req_hdr[50], driven from across the east band), so the port buffers are open to change
# for this step only. Any port that the repair leaves unbuffered gets a buffer again.
set port_buffers [lmap inst [$block getInsts] { if {![string match port_buffer* [$inst getName]]} continue; $inst getName }]
foreach name $port_buffers { [$block findInst $name] setDoNotTouch 0 }
global_placement -density 0.55 -pad_left 1 -pad_right 1 -timing_driven
foreach name $port_buffers { set inst [$block findInst $name]; if {$inst ne "NULL"} { $inst setDoNotTouch 1 } }
puts "place: [buffer_ports $block scan_en] ports given a buffer again after timing-driven repair"

# SCAN CHAINS
# Sixteen chains, each in its own vertical strip: up the west half of the strip and down the east
# half, so that both ends lie near the south edge where the scan pins are. SDFH has only QN, so
# every chain inverts at each flop, which the shift test expects.
set chains 16
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach item [concat $up $down] {
    set flop [lindex $item 0]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low until stitching; the port now takes the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] == 1} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[llength [[$iterm getNet] getITerms]] == 1} { odb::dbInst_destroy $driver }
    }
  } elseif {$tied ne "NULL" && [$tied getName] eq "scan_out\[$chain\]"} {
    # Synthesis named the shared constant net after the port. Left so, the written netlist would join
    # the port to the tie cell as well as to the chain.
    $tied rename "scan_tie_low_$chain"
  }
  $port connect $previous
  lappend chain_lengths [llength $strip]
}
puts "scan: $chains chains stitched, lengths [lsort -integer -unique $chain_lengths]"
puts "place: [buffer_ports $block] scan ports and scan_en given a buffer"

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm getSigType] ne "SIGNAL"} continue; set iterm }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} { odb::dbInst_destroy $inst }
}

estimate_parasitics -placement
report_tns
report_wns

# Buffers added by repair need their supply pins joined
global_connect

write_db $build/4_gpl.odb
