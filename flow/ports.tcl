# PORT BUFFERS
# A port meets a buffer of its own and no other logic.

proc place_beside_port {cell port} {
  set block [ord::get_db_block]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set master [$cell getMaster]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Puts a buffer between an output port and the net that drives it, beside the port; the net keeps
# its other loads. Returns the new instance.
proc buffer_output_port {port_name buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  set name [string map {[ _ ] _} $port_name]_port
  set port_net [odb::dbNet_create $block ${name}_net]
  $port_net setSigType [$net getSigType]
  $port disconnect
  $port connect $port_net
  # A netlist joins a net to the port of its name, so the port's name goes with the port.
  if {[$net getName] eq $port_name} {
    $net rename ${name}_driven
    $port_net rename $port_name
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${name}_buffer]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $port_net
  place_beside_port $cell $port
  return $cell
}

# Puts a buffer between an input port and all its loads, beside the port. Returns the new instance.
proc buffer_input_port {port_name buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set name [string map {[ _ ] _} $port_name]_port
  set load_net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    # A kept cell, such as a clock mux, is freed for the new connection and kept again after it.
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $load_net
    $inst setDoNotTouch $kept
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${name}_buffer]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $load_net
  place_beside_port $cell $port
  return $cell
}

# Gives every input port, but those matching a pattern in skip, a buffer of its own where its net
# reaches anything but one buffer (buffer_ports leaves out some inputs, such as those that the
# constraints hold or cut), and keeps each port's buffer from later repair, whose buffer removal
# would join the port to its loads again.
proc buffer_input_ports {skip buffer} {
  set buffered {}
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    set name [$port getName]
    if {[llength [lmap pattern $skip { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    set iterms [[$port getNet] getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      set cell [[lindex $iterms 0] getInst]
    } else {
      set cell [buffer_input_port $name $buffer]
      lappend buffered $name
    }
    $cell setDoNotTouch 1
    incr kept
  }
  puts "ports: [llength $buffered] inputs buffered beside buffer_ports ($buffered), $kept input buffers kept"
  return $buffered
}

# The same for the outputs: a buffer of its own beside each output port but those in skip, kept
# from later repair.
proc buffer_output_ports {skip buffer} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
    set name [$port getName]
    if {[llength [lmap pattern $skip { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    [buffer_output_port $name $buffer] setDoNotTouch 1
    incr kept
  }
  puts "ports: $kept output buffers kept"
}
