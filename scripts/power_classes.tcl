foreach variable {CLASSES_ODB CLASSES_SPEF CLASSES_SDC CLASSES_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "power_classes: FAIL $variable is not set"
    exit 1
  }
}
foreach variable {CLASSES_ODB CLASSES_SPEF CLASSES_SDC} {
  if {![file isfile $::env($variable)]} {
    puts "power_classes: FAIL $variable names no file ($::env($variable))"
    exit 1
  }
}
set out $::env(CLASSES_OUT)
file mkdir $out

# STAGES OF THE HOLD CELLS
# A hold cell is dated by the first of the earlier databases, given in flow order, that holds an instance of its name
set stage_of {}
set stages {}
set stage_counts {}
if {[info exists ::env(CLASSES_STAGES)]} { set stages $::env(CLASSES_STAGES) }
foreach file $stages {
  if {![file isfile $file]} {
    puts "power_classes: FAIL CLASSES_STAGES names $file, which is no file"
    exit 1
  }
  set earlier [odb::dbDatabase_create]
  odb::read_db $earlier $file
  set count 0
  foreach inst [[[$earlier getChip] getBlock] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr count
    if {![dict exists $stage_of [$inst getName]]} { dict set stage_of [$inst getName] [file rootname [file tail $file]] }
  }
  odb::dbDatabase_destroy $earlier
  puts "power_classes: [file tail $file] holds $count hold cells"
  lappend stage_counts [list [file rootname [file tail $file]] $count]
}
set handle [open $out/stages.tsv w]
puts $handle "stage\thold_cells"
foreach row $stage_counts { puts $handle [join $row \t] }
close $handle

# TIMING
# Hold is judged at both corners of the flow, with scan_en freed so that the scan inputs are timed too.
# A hold check does not depend on the period, so the functional constraints serve the shift paths as well.
source flow/libraries.tcl
read_db $::env(CLASSES_ODB)
read_spef $::env(CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc plain {name} { string map {\\ {}} $name }
proc is_register {master} { regexp {^(SDF|DFF)} [$master getName] }
proc is_gate {master} { string match ICG* [$master getName] }
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# CLOCK NETWORK
# Walked from the clk port through buffers, inverters and clock gates. A cell on a clock net whose output
# drives nothing is one of the tree builder's balancing loads.
set clock_cells {}
set dummies {}
set level_of {}
set gated_net {}
set register_leaf {}
set leaf_sinks {}
set sram_clock {}
set root [[$block findBTerm clk] getNet]
set pending [list [list $root 0 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net depth gated
  set pending [lrange $pending 1 end]
  dict set gated_net [$net getName] $gated
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set driven [output_net $inst]
    if {[$master isBlock]} {
      dict lappend leaf_sinks [$net getName] [$inst getName]
      dict set sram_clock [$inst getName] [$net getName]
    } elseif {[is_register $master]} {
      dict lappend leaf_sinks [$net getName] [$inst getName]
      dict set register_leaf [$inst getName] [$net getName]
    } elseif {[is_gate $master] && $pin eq "CLK"} {
      dict lappend leaf_sinks [$net getName] [$inst getName]
      dict set clock_cells [$inst getName] gate
      dict set level_of [$inst getName] [expr {$depth + 1}]
      lappend pending [list $driven [expr {$depth + 1}] 1]
    } elseif {[is_gate $master]} {
      continue
    } elseif {$driven eq "NULL"} {
      lappend dummies [$inst getName]
    } else {
      dict set clock_cells [$inst getName] buffer
      dict set level_of [$inst getName] [expr {$depth + 1}]
      lappend pending [list $driven [expr {$depth + 1}] $gated]
    }
  }
}
if {![dict size $register_leaf]} {
  puts "power_classes: FAIL no register below clk"
  exit 1
}

# Cells that drive a clock net but were not reached from clk would be missed by the walk
set stray 0
foreach inst [$block getInsts] {
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![dict exists $clock_cells [$inst getName]]} { incr stray }
}
puts "power_classes: clock walk found [dict size $clock_cells] buffers and gates, [llength $dummies] balancing loads,\
  [dict size $register_leaf] registers, [dict size $sram_clock] SRAMs; $stray clock-net drivers not reached from clk"

# CLASSES
set class_of {}
set dummy_set {}
foreach name $dummies { dict set dummy_set $name 1 }
set handle [open $out/classes.tsv w]
puts $handle "instance\tclass\tmaster\tarea_um2"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set class fill_and_taps
  } elseif {[$master isBlock]} {
    set class srams
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_tree
  } elseif {[dict exists $dummy_set $name]} {
    set class balancing_loads
  } elseif {[is_register $master]} {
    set class flops
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold_cells
  } elseif {[string match port_buffer* $name]} {
    set class port_buffers
  } elseif {[string match scan_en_tree* $name]} {
    set class scan_en_tree
  } elseif {[$inst getSourceType] eq "TIMING" && [regexp {^(BUF|INV)} $master_name]} {
    set class repair_buffers
  } else {
    set class other_logic
  }
  dict set class_of $name $class
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  puts $handle [format "%s\t%s\t%s\t%.6f" [plain $name] $class $master_name $area]
}
close $handle

# LEAVES
# A leaf is a clock buffer whose net reaches registers, clock gates or SRAMs
set handle [open $out/leaves.tsv w]
puts $handle "leaf\tlevel\tgated\tsinks\tregisters\tgates\tsrams\tbalancing_loads\tnet"
dict for {net_name sinks} $leaf_sinks {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} {
    puts "power_classes: FAIL clock net $net_name has sinks but no driving cell"
    exit 1
  }
  set counts {register 0 gate 0 sram 0 load 0}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts sram
    } elseif {[is_register $master]} {
      dict incr counts register
    } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict incr counts gate
    } elseif {[dict exists $dummy_set [$inst getName]]} {
      dict incr counts load
    }
  }
  set sink_count [expr {[dict get $counts register] + [dict get $counts gate] + [dict get $counts sram]}]
  puts $handle [join [list [plain [$driver getName]] [dict get $level_of [$driver getName]] [dict get $gated_net $net_name] \
    $sink_count [dict get $counts register] [dict get $counts gate] [dict get $counts sram] [dict get $counts load] [plain $net_name]] \t]
}
close $handle

set handle [open $out/levels.tsv w]
puts $handle "cell\tkind\tlevel\tmaster"
dict for {name kind} $clock_cells {
  puts $handle [join [list [plain $name] $kind [dict get $level_of $name] [[[$block findInst $name] getMaster] getName]] \t]
}
close $handle

# GATED GROUPS
# Every register below a clock gate's output, through buffers, and the box around their clock pins
set handle [open $out/gates.tsv w]
puts $handle "gate\tregisters\twidth_um\theight_um"
dict for {name kind} $clock_cells {
  if {$kind ne "gate"} continue
  set gate [$block findInst $name]
  set xs {}
  set ys {}
  set pending [list [output_net $gate]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        lassign [pin_point $iterm] x y
        lappend xs $x
        lappend ys $y
      } elseif {[dict exists $clock_cells [$inst getName]] && [dict get $clock_cells [$inst getName]] eq "buffer"} {
        lappend pending [output_net $inst]
      }
    }
  }
  if {![llength $xs]} {
    puts $handle [join [list [plain $name] 0 0 0] \t]
    continue
  }
  puts $handle [format "%s\t%d\t%.2f\t%.2f" [plain $name] [llength $xs] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}] \
    [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]]
}
close $handle

# HOLD CELLS
# Each hold cell's fanout is followed through buffers, hold cells and logic to the first register, SRAM,
# clock gate or output port. The endpoint it serves is the one of those with the least hold slack.
set skipped {clk rst_n cfg_rst_n scan_en}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $skipped} continue; set port }]
set from_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] { dict set from_ports [get_full_name $pin] 1 }

proc launch_register {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 50} {incr step} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_register [$inst getMaster]]} { return [$inst getName] }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    foreach input [$inst getITerms] { if {[$input isInputSignal]} { set net [$input getNet] } }
  }
  return ""
}

# Endpoint class and kind of a pin that ends a hold cell's fanout
proc endpoint_class {iterm} {
  global from_ports register_leaf gated_net
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {[$master isBlock]} { return {sram_inputs sram} }
  if {[is_gate $master]} { return {other clock_gate_enable} }
  if {$pin eq "SI"} {
    set launch [launch_register $iterm]
    if {$launch eq ""} { return {other shift_from_port_or_logic} }
    if {[dict get $register_leaf $launch] ne [dict get $register_leaf $name]} { return {shift_between_leaves shift} }
    return {other shift_within_leaf}
  }
  if {$pin eq "SE"} { return {other scan_enable} }
  if {$pin ne "D"} { return [list other "register_$pin"] }
  if {[dict exists $from_ports "[plain $name]/D"]} {
    if {[dict get $gated_net [dict get $register_leaf $name]]} { return {gated_port_registers port} }
    return {port_registers port}
  }
  return {other register_to_register}
}

# SCAN HOPS
# Every scan input against the register that drives it, and the hold cells between them
proc hold_cells_before {iterm} {
  set cells 0
  set net [$iterm getNet]
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {[regexp {^hold[0-9]+$} [$driver getName]]} { incr cells }
    set net [[lindex [lmap input [$driver getITerms] { if {![$input isInputSignal]} continue; set input }] 0] getNet]
  }
  return $cells
}
set hops {same 0 same_held 0 across 0 across_held 0 other 0 other_held 0}
foreach name [dict keys $register_leaf] {
  set iterm [[$block findInst $name] findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set launch [launch_register $iterm]
  if {$launch eq ""} {
    set kind other
  } elseif {[dict get $register_leaf $launch] eq [dict get $register_leaf $name]} {
    set kind same
  } else {
    set kind across
  }
  dict incr hops $kind
  if {[hold_cells_before $iterm]} { dict incr hops ${kind}_held }
}
puts "power_classes: scan hops within a leaf [dict get $hops same] ([dict get $hops same_held] with hold cells),\
  across leaves [dict get $hops across] ([dict get $hops across_held] with hold cells),\
  from a port or logic [dict get $hops other] ([dict get $hops other_held] with hold cells)"

set cone_limit 5000
set served {}
set hold_rows {}
foreach inst [$block getInsts] {
  if {[dict get $class_of [$inst getName]] ne "hold_cells"} continue
  set pending [list $inst]
  set seen [dict create [$inst getName] 1]
  set ends {}
  set cells 0
  while {[llength $pending] && $cells < $cone_limit} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    incr cells
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] { lappend ends [list port [$port getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [is_register $master] || [is_gate $master]} {
        lappend ends [list pin $iterm]
      } elseif {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend pending $load
      }
    }
  }
  if {[llength $pending]} {
    lappend hold_rows [list [$inst getName] unresolved cone_over_limit "" [llength $ends] ""]
    continue
  }
  set worst ""
  set worst_slack 1e30
  set classes {}
  foreach end $ends {
    lassign $end kind object
    if {$kind eq "port"} {
      set pin_name $object
      set sta_pin [get_ports $object]
      set class {other output_port}
    } else {
      set pin_name "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
      set sta_pin [get_pins $pin_name]
      set class [endpoint_class $object]
    }
    dict set classes [lindex $class 0] 1
    set slack [get_property $sta_pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $worst_slack} { set worst_slack $slack; set worst [list $pin_name $class] }
  }
  if {$worst eq ""} {
    lappend hold_rows [list [$inst getName] unresolved untimed "" [llength $ends] [join [dict keys $classes] ,]]
    continue
  }
  lassign $worst pin_name class
  dict set served $pin_name 1
  lappend hold_rows [list [$inst getName] {*}$class $pin_name [llength $ends] [join [dict keys $classes] ,]]
}

# PATHS OF THE SERVED ENDPOINTS
# For the worst hold path into each endpoint, at whichever corner it is worst: launch and capture clock
# arrival, data delay, the delay of the hold cells on it, and the hold time and uncertainty less pessimism removal
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc early_clock {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set earliest ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> path_corner] || $path_corner ne $corner} continue
    if {$earliest eq "" || [$path arrival] < $earliest} { set earliest [$path arrival] }
  }
  $paths finish
  return $earliest
}
set path_of {}
set pins [lmap name [dict keys $served] { expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]} }]
foreach path_end [find_timing_paths -path_delay min -to $pins -endpoint_path_count 1 -group_path_count [llength $pins]] {
  set end_name [get_full_name [$path_end pin]]
  regexp {^\S+ (\S+) } [[$path_end path] tag] -> corner
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set hold_delay 0.0
  set on_path {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [regexp {^hold[0-9]+$} [get_full_name [$pin instance]]] && [get_property $pin direction] eq "output"} {
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
      lappend on_path [get_full_name [$pin instance]]
    }
    set previous $arrival
  }
  # A port launches at its input delay, a register or SRAM at its clock pin's early arrival
  if {[$start is_top_level_port]} {
    set start_kind port
    set launch [sta::time_ui_sta [get_property [lindex $points 0] arrival]]
  } else {
    set start_kind [expr {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock] ? "sram" : "register"}]
    set launch [early_clock [lindex [get_pins -of_objects [$start instance] -filter "is_clock"] 0] $corner]
  }
  set capture [$path_end target_clk_delay]
  set margin [$path_end margin]
  set rest [expr {[$path_end data_required_time] - $capture - $margin}]
  dict set path_of $end_name [list $corner [ps [$path_end slack]] [get_full_name $start] $start_kind [ps $launch] [ps $capture] \
    [ps [expr {[$path_end data_arrival_time] - $launch}]] [ps [sta::time_ui_sta $hold_delay]] [ps $margin] [ps $rest] $on_path]
}

set handle [open $out/hold.tsv w]
puts $handle "hold_cell\tstage\tclass\tkind\tendpoint\tendpoints\tcone_classes\tcorner\tslack_ps\tstart\tstart_kind\tlaunch_ps\tcapture_ps\tdata_ps\thold_delay_ps\thold_time_ps\tuncertainty_ps\ton_path"
foreach row $hold_rows {
  lassign $row name class kind end count cone
  set figures [lrepeat 10 ""]
  set on_path ""
  if {[dict exists $path_of $end]} {
    set figures [lrange [dict get $path_of $end] 0 9]
    set on_path [expr {[plain $name] in [lindex [dict get $path_of $end] 10] ? "yes" : "no"}]
  } elseif {$class ne "unresolved"} {
    set on_path "no path"
  }
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : ([llength $stages] ? "later" : "undated")}]
  puts $handle [join [list [plain $name] $stage $class $kind $end $count $cone {*}$figures $on_path] \t]
}
close $handle
puts "power_classes: [llength $hold_rows] hold cells traced, [dict size $served] endpoints, [dict size $path_of] paths read"

# EXAMPLE PATHS
# One a class, the endpoint nearest the class's median slack
set by_class {}
foreach row $hold_rows {
  lassign $row name class kind end
  if {[dict exists $path_of $end]} { dict set by_class $class $end [lindex [dict get $path_of $end] 1] }
}
set report $out/paths.rpt
close [open $report w]
dict for {class ends} $by_class {
  set ranked [lsort -real -stride 2 -index 1 $ends]
  set end [lindex $ranked [expr {2 * ([llength $ranked] / 4)}]]
  set handle [open $report a]
  puts $handle "class $class, [expr {[llength $ranked] / 2}] endpoints, median slack endpoint $end"
  close $handle
  set pin [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay min -to $pin -format full_clock_expanded >> $report
}
