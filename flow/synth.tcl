yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build/reports

# LIBRARIES
# Slow corner only. LVT and RVT are offered to the mapper, SLVT is left to timing repair.
set cell_libs {}
foreach vt {LVT RVT} {
  lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set sram_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} { string cat $lib_dir/$name.lib }]

# DFFHQx4 has no scan twin, so flops must land on DFFHQN for the scan swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $cell_libs $sram_libs] { read_liberty -lib $lib }

# ELABORATION
read_slang --top hekla_aob -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top hekla_aob

# GENERIC SYNTHESIS
synth -flatten -top hekla_aob -noabc
opt -purge

# FLOPS
# Flops take the name of the net they drive, so equivalence can pair them with the RTL
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs { lappend lib_args -liberty $lib }
abc -D 1250 -constr $constr {*}$lib_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $sram_libs] { lappend stat_args -liberty $lib }
tee -o $build/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
