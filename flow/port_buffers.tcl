# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin: inputs that reach logic other than a
# buffer, and outputs driven by anything but a buffer. Tied outputs and the clock are left alone. The
# buffers and the nets between them and their pins are kept out of later repair, which could remove them from a
# critical port path; hold repair stopped at RSZ-3009 trying to insert on a pin's net ahead of a kept buffer.
proc buffer_ports {block {skip {}}} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skip [get_full_name $source] }
  }
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in $skip} continue
    set loads {}
    set direct 0
    foreach iterm [$net getITerms] {
      set inst_master [[$iterm getInst] getMaster]
      if {[$port getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend loads $iterm
        if {![string match port_buffer* [[$iterm getInst] getName]]} { set direct 1 }
      }
      if {[$port getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match TIE* [$inst_master getName]] \
        && ![string match port_buffer* [[$iterm getInst] getName]]} { set direct 1 }
    }
    if {!$direct} continue

    set name port_buffer_[string map {[ _ ] ""} [$port getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$port getIoType] eq "INPUT"} {
      foreach iterm $loads { $iterm disconnect; $iterm connect $inner }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The port moves to the buffer's output; the net it leaves may feed logic or other ports too
      $port disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      $port connect $inner
      $net rename "[$port getName]_inner"
      $inner rename [$port getName]
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 500)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 300)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    [$port getNet] setDoNotTouch 1
    incr buffered
  }
  return $buffered
}
