# PORT REGISTERS
# The clock pins of the registers that an input port reaches or that reach an output port, as a dict of full pin
# names. clk is the source, the resets are bounded by set_max_delay, and scan_en is held in either mode.
proc port_register_clock_pins {} {
  set skipped {clk rst_n cfg_rst_n scan_en}
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $skipped} continue; set port }]
  set clock_pin_of {}
  foreach pin [all_registers -clock_pins] { dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin] }
  set at_ports {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance]} { dict set at_ports [dict get $clock_pin_of $instance] 1 }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set at_ports [get_full_name $pin] 1
  }
  return $at_ports
}
