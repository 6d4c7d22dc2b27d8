read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The scan flop whose SI is on a net, looking through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return $inst }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} { return $flop }
    }
  }
  return ""
}

proc chain_flop {chain position} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# SHORTENED CHAIN
# The next flop takes its SI from the net that feeds flop 100, which is left hanging off the chain
set bypassed [chain_flop 3 100]
set next [chain_flop 3 101]
[$next findITerm SI] disconnect
[$next findITerm SI] connect [[$bypassed findITerm SI] getNet]
puts "spoiled: chain 3 bypasses [$bypassed getName]"

# BROKEN CHAIN
set opened [chain_flop 11 100]
[$opened findITerm SI] disconnect
puts "spoiled: chain 11 open at the SI of [$opened getName]"

write_db $::env(SPOILED_ODB)
