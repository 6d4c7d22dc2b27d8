source flow/libraries.tcl
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/4_gpl.odb"}]
read_db $database
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every warning while reading the SDC counts: an unmatched name is only a warning in OpenSTA
# One SDC a session, since a second read_sdc would add to the first
set sdc $::env(CHECK_SDC)
set log $build/reports/check_placed_[file rootname [file tail $sdc]].log
file mkdir $build/reports
sta::redirect_file_begin $log
set read_error [catch { read_sdc $sdc } message]
sta::redirect_file_end
set handle [open $log]
set text [read $handle]
close $handle
if {$read_error} { lappend failures "$sdc: $message" }
foreach line [split $text "\n"] {
  if {[regexp -nocase {warning|error} $line]} { lappend failures "$sdc: $line" }
}

# UNCONSTRAINED ENDPOINTS
set log $build/reports/check_setup_[file rootname [file tail $sdc]].log
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $log]
set lines [split [string trim [read $handle]] "\n"]
close $handle

# An endpoint that only a set_max_delay bounds (the reset synchronizers) is listed too, so look for its path
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match Warning* $line]} continue
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 0} { set pins [get_ports -quiet $line] }
  if {[llength $pins] == 0} {
    lappend failures "$sdc: check_setup line not understood: $line"
    continue
  }
  if {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    lappend failures "$sdc: unconstrained endpoint $line"
  }
}

# TIMED REGISTERS
# A clock arc that a constant disables takes the checks of every flop behind it, and check_setup does not list
# them, so each register must have a setup and a hold check at one of its data pins. Only the synchronizers'
# first stages, fed from the reset ports alone, go without a hold check, as the SDC's false path says.
set setup_slack {}
set hold_slack {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set reg [get_full_name [get_cells -of_objects $pin]]
  foreach {property table} {slack_max setup_slack slack_min hold_slack} {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack ne "-INF" && abs($slack) < 1e20} { dict set $table $reg 1 }
  }
}
set registers [lmap reg [all_registers -edge_triggered] { get_full_name $reg }]
set no_setup {}
set no_hold {}
foreach reg $registers {
  if {![dict exists $setup_slack $reg]} { lappend no_setup $reg }
  if {[dict exists $hold_slack $reg]} continue
  set data_pins [get_pins -of_objects [get_cells $reg] -filter "direction == input && is_clock == 0"]
  set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
  set from_reset [expr {[llength $paths] > 0}]
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] ni {rst_n cfg_rst_n}} { set from_reset 0 }
  }
  if {!$from_reset} { lappend no_hold $reg }
}
foreach {kind list} [list setup $no_setup hold $no_hold] {
  if {[llength $list]} {
    lappend failures "$sdc: [llength $list] of [llength $registers] registers have no $kind check, for example [lrange $list 0 2]"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro [$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} { lappend failures "macro [$inst getName] is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 11} { lappend failures "expected 11 SRAMs, found [llength $macros]" }

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open_supplies > 5} { lappend failures "[expr {$open_supplies - 5}] more unconnected supply pins" }
# Before legalization the cells sit off their rows, so only the grid's own shapes are checked there
set grid_args {}
if {[file tail $database] eq "4_gpl.odb"} { set grid_args -floorplanning }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net {*}$grid_args } message]} { lappend failures "check_power_grid $net: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "check_placed: FAIL $failure" }
  exit 1
}
puts "check_placed: PASS [file tail $database] with [file tail $sdc]: SDC names all match, no unconstrained endpoint, 11 SRAMs legal, supplies connected, every register timed for setup and hold"
