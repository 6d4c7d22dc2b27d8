source flow/libraries.tcl
set build $::env(BUILD_DIR)
set handoff $build/handoff
read_db $build/6_final.odb

write_verilog $handoff/hekla_aob.v
puts "views: $handoff/hekla_aob.v written"
write_abstract_lef -bloat_occupied_layers $handoff/hekla_aob.lef
puts "views: $handoff/hekla_aob.lef written"
