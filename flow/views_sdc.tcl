set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(BUILD_DIR)
set handoff $build/handoff
set mode $::env(VIEW_MODE)

# EVERY CORNER
# The port delays refer to the register clock pin nearest the mean arrival, which is chosen once for all
# three corners because the written file can name only one
define_corners ss tt ff
foreach corner {ss tt ff} {
  set tag [string toupper $corner]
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
read_db $build/6_final.odb
foreach corner {ss tt ff} { read_spef -corner $corner $handoff/hekla_aob_$corner.spef }

# CONSTRAINTS AS WRITTEN
# The mode's own file sources the sign-off's port helper, which the written file no longer needs
set ::clock_tree_built 1
read_sdc constraints/hekla_aob_$mode.sdc
set written $handoff/hekla_aob_$mode.sdc
write_sdc -no_timestamp $written

# The SRAM derates come out once for each corner's copy of the SRAM library, in an order that changes from run to
# run, so repeats are dropped and the cell derates are sorted by cell and line, which makes the file repeat exactly
set handle [open $written]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set derates {}
set cell_derates {}
set before {}
set after {}
foreach line $lines {
  if {[string match set_timing_derate* $line]} {
    if {[llength $after] > 0} { error "views: set_timing_derate after other lines in $written: $line" }
    if {[string match "*get_lib_cells*" $line]} {
      if {[lsearch -exact $cell_derates $line] < 0} { lappend cell_derates $line }
    } elseif {[lsearch -exact $derates $line] < 0} {
      lappend derates $line
    }
  } elseif {[llength $derates] + [llength $cell_derates] == 0} {
    lappend before $line
  } else {
    lappend after $line
  }
}
proc derate_key {line} {
  regexp {get_lib_cells \{([^\}]*)\}} $line -> cell
  return "$cell $line"
}
set sorted [lmap key [lsort [lmap line $cell_derates { list [derate_key $line] $line }]] { lindex $key 1 }]
set handle [open $written w]
foreach line [concat $before $derates $sorted $after] { puts $handle $line }
close $handle
puts "views: $written written"
