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
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so shift mode is checked with scan_en free
if {[string match *shift* $sdc]} { unset_case_analysis [get_ports scan_en] }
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
puts "check_placed: PASS [file tail $database] with [file tail $sdc]: SDC names all match, no unconstrained endpoint, 11 SRAMs legal, supplies connected"
