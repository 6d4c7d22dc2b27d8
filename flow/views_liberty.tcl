set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(BUILD_DIR)
set handoff $build/handoff
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]

# ONE CORNER
# With several corners loaded the fast model takes the slow clock-to-output, so each corner is written
# in a session of its own
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${tag}_nldm_*.lib.gz]] { read_liberty $lib }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { read_liberty $lib_dir/$sram.lib }
read_db $build/6_final.odb
read_spef $handoff/hekla_aob_$corner.spef

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the clock port's driving cell into every arc
set handle [open constraints/hekla_aob_func.sdc]
set text [read $handle]
close $handle
set model_sdc $build/model_constraints_$corner.sdc
set handle [open $model_sdc w]
foreach line [split $text "\n"] {
  if {[string match set_driving_cell* $line]} continue
  puts $handle $line
}
close $handle
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name hekla_aob_$corner -cell_name hekla_aob $handoff/hekla_aob_$corner.lib
puts "views: $handoff/hekla_aob_$corner.lib written"
