# Holds a placed partition to the floorplan and scan targets of the plan. Exits 1 on any miss.
set failures 0
proc miss {text} {
  global failures
  puts "MISS $text"
  incr failures
}
proc pass {text} {
  puts "ok   $text"
}

set targets {
  utilization 0.54
  utilization_tolerance 0.01
  placed_utilization_max 0.70
  aspect 3.0
  halo_um 2.0
  macro_orientation R0
  top_signal_layer M6
  supply_pin_layer M6
  chains {{scan_in[0] scan_out[0] rx_clk} {scan_in[1] scan_out[1] clk_core}}
  asynchronous_ports {rx_rst_n}
  bottom_pins {^(cam_|rx_)}
  slvt_share_max 0.35
}

read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - [dict get $targets aspect]) > 0.01} {
  miss [format "die aspect %.3f, not 1:3" $aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$synthesized eq "NULL"} {
  miss "the floorplan recorded no synthesized cell area"
} else {
  set start [expr {([$synthesized getValue] + $macro_area) / $core_area}]
  if {abs($start - [dict get $targets utilization]) > [dict get $targets utilization_tolerance]} {
    miss [format "starting utilization %.3f, not %.2f" $start [dict get $targets utilization]]
  } else {
    pass [format "starting utilization %.3f" $start]
  }
}
set placed [expr {($placed_area + $macro_area) / $core_area}]
if {$placed > [dict get $targets placed_utilization_max]} {
  miss [format "placed utilization %.3f over %.2f" $placed [dict get $targets placed_utilization_max]]
} else {
  pass [format "placed utilization %.3f" $placed]
}

# THRESHOLD FLAVOURS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
if {$share > [dict get $targets slvt_share_max]} {
  miss [format "SLVT holds %.1f%% of %d cells" [expr {100.0 * $share}] $cells]
} else {
  pass [format "SLVT holds %.2f%% of %d cells" [expr {100.0 * $share}] $cells]
}

# LINE BUFFER
if {[llength $macros] != 1} {
  miss "[llength $macros] macros, not the one line buffer"
}
set halo [expr {round([dict get $targets halo_um] * $units)}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getOrient] ne [dict get $targets macro_orientation]} {
    miss "$name stands in [$macro getOrient], not [dict get $targets macro_orientation]"
  }
  if {[$core xMax] - [$box xMax] > round(0.1 * $units)} {
    miss "$name is [um [expr {[$core xMax] - [$box xMax]}]] um from the right edge"
  }
  if {2 * [$box yMin] + [$box dy] < [$die yMin] + [$die yMax]} {
    miss "$name is not in the upper half"
  }

  # Its signal pins must face the logic to its left.
  set facing 1
  set transform [odb::dbTransform]
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$mterm getBBox]
    if {[$pin_box xMin] > 0.1 * [[$macro getMaster] getWidth]} {
      set facing 0
    }
  }
  if {!$facing || [$macro getOrient] ne "R0"} {
    miss "$name has signal pins away from its left edge"
  } else {
    pass "$name in R0 against the right edge, upper half, pins facing the logic"
  }

  # Keep-out: no cell but taps within the halo.
  set crowding 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowding
    }
  }
  if {$crowding} {
    miss "$crowding cells inside the keep-out of $name"
  } else {
    pass "keep-out of [dict get $targets halo_um] um around $name is empty"
  }
}

# PINS
set wrong_side {}
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer [dict get $targets top_signal_layer]] getRoutingLevel]} {
        lappend high_pins $name
      }
      if {[regexp [dict get $targets bottom_pins] $name]} {
        set edge_ok [expr {[$shape yMin] == [$die yMin]}]
      } else {
        set edge_ok [expr {[$shape yMax] == [$die yMax]}]
      }
      if {!$edge_ok} {
        lappend wrong_side $name
      }
    }
  }
}
if {[llength $wrong_side]} {
  miss "pins off their edge: [lrange [lsort -unique $wrong_side] 0 9]"
} else {
  pass "camera pins on the bottom edge, all other signal pins on the top edge"
}
if {[llength $high_pins]} {
  miss "pins above [dict get $targets top_signal_layer]: [lrange [lsort -unique $high_pins] 0 9]"
}
if {[dict keys $supply_layers] ne [list [dict get $targets supply_pin_layer]]} {
  miss "supply pins on [dict keys $supply_layers], not [dict get $targets supply_pin_layer] alone"
} else {
  pass "supply pins on [dict get $targets supply_pin_layer]"
}

# ROUTING LAYERS
# Supply wires stay at or below the top signal layer, and the flow's layer setting says the same.
set top_level [[$tech findLayer [dict get $targets top_signal_layer]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  miss "$high_wires supply wires above [dict get $targets top_signal_layer]"
}
set settings [open flow/lsched_port/floorplan.tcl]
set script [read $settings]
close $settings
if {![regexp {set_routing_layers -signal M\d-(M\d) -clock M\d-(M\d)} $script -> signal_top clock_top] ||
    $signal_top ne [dict get $targets top_signal_layer] || $clock_top ne [dict get $targets top_signal_layer]} {
  miss "the floorplan does not route signals and clocks up to [dict get $targets top_signal_layer]"
} else {
  pass "routing layers end at [dict get $targets top_signal_layer]"
}

# SCAN CHAINS
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage takes D from an asynchronous port or from a flop on another clock.
proc first_stage {flop asynchronous_ports} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $asynchronous_ports}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm CLK] ne "NULL" && [$driver findITerm QN] ne "NULL"} {
      return [expr {[clock_root $driver] ne [clock_root $flop]}]
    } else {
      return 0
    }
  }
  return 0
}

set on_chain {}
foreach chain [dict get $targets chains] {
  lassign $chain scan_in scan_out clock
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set foreign 0
  set ended 0
  while {!$ended && $length < 100000} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[$load getName] eq $scan_out} {
        set ended 1
      } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} break
    if {[dict exists $on_chain [$next getName]]} {
      miss "$scan_in loops back at [$next getName]"
      break
    }
    dict set on_chain [$next getName] $scan_in
    set last $next
    incr length
    if {[clock_root $next] ne $clock} {
      incr foreign
    }
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    miss "chain $scan_in does not reach $scan_out"
  } elseif {[first_stage $last [dict get $targets asynchronous_ports]]} {
    miss "chain $scan_in ends on the synchronizer stage [$last getName]"
  } elseif {$foreign} {
    miss "chain $scan_in holds $foreign flops off $clock"
  } else {
    pass "chain $scan_in to $scan_out: $length flops, all on $clock"
  }
}
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
if {$off_chain} {
  miss "$off_chain of $scan_flops scan flops are on no chain"
} else {
  pass "all $scan_flops scan flops are on a chain"
}

if {$failures} {
  puts "check_layout: $failures misses"
  exit 1
}
puts "check_layout: all targets held"
exit 0
