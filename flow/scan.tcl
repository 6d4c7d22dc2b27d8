set build $::env(BUILD_DIR)
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# UNSCANNED FLOPS
# The two synchronizer stages of each reset stay plain flops. They are found from the raw reset ports:
# the first stage samples the port, the second samples the first, through buffers and inverters only.
# The port-gate flop has an asynchronous clear, so it never maps to DFFHQN and needs no search.
proc flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQN* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)x} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[flops_fed_by [$output getNet]] }
      }
    }
  }
  return $found
}
set unscanned {}
foreach port {rst_n cfg_rst_n} {
  foreach first [flops_fed_by [[$block findBTerm $port] getNet]] {
    lappend unscanned $first {*}[flops_fed_by [[$first findITerm QN] getNet]]
  }
}
set expected_unscanned 4

set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# scan_replace crashes on this kit, so each DFFHQNxN is rebuilt as SDFHxN with the same name and nets
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {$inst in $unscanned} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { if {$net ne "NULL"} { [$flop findITerm $pin] connect $net } }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $kept] != $expected_unscanned} {
  error "scan: expected $expected_unscanned synchronizer flops outside scan, found [llength $kept]: $kept"
}
global_connect

puts "scan: $swapped flops replaced by SDFH, kept outside scan: [join $kept {, }]"
write_db $build/3_scan.odb
