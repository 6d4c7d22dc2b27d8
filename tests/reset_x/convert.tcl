yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARY CELLS AS BLACK BOXES
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# ELABORATION
read_slang --top hekla_aob --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top hekla_aob

# PLAIN VERILOG
# No optimization and no mapping: every if and case becomes a ternary mux and every array a set of registers with its
# own decoder, so an unknown select or address gives X where the RTL's if statement would pick a branch.
yosys proc
flatten
memory_map
pmuxtree
opt_clean
write_verilog -noattr $::env(NETLIST)
