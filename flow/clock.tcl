# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the registers.
# Their clock pins are taken off before the tree is built and hung on the register tree after.

proc macros_of_masters {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# The source of a clock net: the input port on it, or the pin of the cell that drives it.
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc detach_clock_pins {macros pin} {
  set detached {}
  foreach macro $macros {
    set iterm [$macro findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [$macro getName]/$pin has no net"
    }
    lappend detached [list $iterm [clock_source $net]]
    $iterm disconnect
  }
  return $detached
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nets of a built tree that drive register clock pins straight from a tree buffer, whose tree
# goes back to the given source without a clock gate on the way.
proc leaf_nets {source} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set upstream $net
    while {1} {
      set up_driver [driver_of $upstream]
      if {$up_driver eq "" || ![regexp {^BUF} [[$up_driver getMaster] getName]]} break
      set upstream [[$up_driver findITerm A] getNet]
    }
    if {[clock_source $upstream] eq $source} {
      dict set leaves [$net getName] $driver
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaf net whose driver stands nearest to (x, y): its name, its driver and the distance.
proc nearest_leaf {leaves x y} {
  set best {}
  dict for {name driver} $leaves {
    lassign [pin_center [$driver findITerm Y]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $name $driver $distance]
    }
  }
  return $best
}

# Each detached pin joins the leaf net of its old tree whose driver stands nearest to it.
proc attach_clock_pins {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm source
    set leaves [leaf_nets $source]
    if {![dict size $leaves]} {
      error "no leaf of the tree from $source for [[$iterm getInst] getName]"
    }
    lassign [pin_center $iterm] x y
    lassign [nearest_leaf $leaves $x $y] best - best_distance
    $iterm connect [$block findNet $best]
    puts [format "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on %s, %.1f um from its driver" \
      $best [microns $best_distance]]
  }
}

# Where the nearest leaf stands far from a macro, the macro gets a buffer of its own beside its pin,
# driven from the level above the leaves, so that it is clocked at the same depth as the registers.
proc attach_clock_pins_buffered {detached buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  foreach entry $detached {
    lassign $entry iterm source
    set leaves [leaf_nets $source]
    if {![dict size $leaves]} {
      error "no leaf of the tree from $source for [[$iterm getInst] getName]"
    }
    lassign [pin_center $iterm] x y
    lassign [nearest_leaf $leaves $x $y] - best best_distance
    set macro [[$iterm getInst] getName]
    set clock_buffer [odb::dbInst_create $block $master "clock_pin_buffer_$macro"]
    set clock_net [odb::dbNet_create $block "clock_pin_net_$macro"]
    $clock_net setSigType CLOCK
    [$clock_buffer findITerm A] connect [[$best findITerm A] getNet]
    [$clock_buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $clock_buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $clock_buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on a buffer beside it, fed from the net of %s, whose leaf is %.1f um away" \
      $macro [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
  }
}

# The mean clock arrival, midway between early and late, at the given register clock pins.
proc mean_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> name early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrives at the given pins at $scene"
  }
  return [expr {$total / $count}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A chain of buffers right behind a cell's output, placed beside it, delays the whole tree below it.
proc delay_clock_output {inst_name pin buffer stages {round 0}} {
  set block [ord::get_db_block]
  set driver [$block findInst $inst_name]
  set output [$driver findITerm $pin]
  set net [$output getNet]
  lassign [$driver getLocation] x y
  set master [[ord::get_db] findMaster $buffer]
  set name [string map {. _} $inst_name]_delay[expr {$round ? $round : ""}]
  # A kept clock cell is freed for the new connection and kept again after it.
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set previous [odb::dbNet_create $block ${name}_net_in]
  $previous setSigType CLOCK
  $output disconnect
  $output connect $previous
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $master ${name}_$stage]
    [$cell findITerm A] connect $previous
    if {$stage == $stages - 1} {
      [$cell findITerm Y] connect $net
    } else {
      set previous [odb::dbNet_create $block ${name}_net_$stage]
      $previous setSigType CLOCK
      [$cell findITerm Y] connect $previous
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  $driver setDoNotTouch $kept
  puts "clock: $stages stages of $buffer behind $inst_name/$pin"
}

# The clock muxes, gates and OR cells that the RTL builds by hand, which repair must not copy or
# resize: a copy splits a clock into trees that are no longer balanced.
proc keep_clock_cells {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(AO22|OR2|ICG)} [[$inst getMaster] getName]] &&
        [regexp {\.u_(mux|or|icg)$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "clock: $kept hand-built clock cells kept from repair"
  return $kept
}

# Delays the tree behind a cell's output until the lag that the script 'lag' measures (ps) is within
# half a stage. The first round takes its stages from the guessed stage delay, rounded down, and
# each later round from the delay that the last one measured; detailed placement legalizes each chain.
proc align_clock_output {inst_name pin buffer stage_delay lag} {
  set per_stage $stage_delay
  for {set round 0} {$round < 3} {incr round} {
    set before [uplevel #0 $lag]
    set stages [expr {$round ? int(round($before / $per_stage)) : int(floor($before / $per_stage))}]
    if {$stages <= 0} {
      break
    }
    delay_clock_output $inst_name $pin $buffer $stages $round
    detailed_placement
    estimate_parasitics -placement
    set after [uplevel #0 $lag]
    set per_stage [expr {max(1.0, ($before - $after) / $stages)}]
    puts [format "clock: round %d, %d stages behind %s: lag %.1f to %.1f ps, %.1f ps a stage" \
      $round $stages $inst_name $before $after $per_stage]
  }
  return [uplevel #0 $lag]
}

# SHIFT CROSSING MARGIN
# The partition is timed in shift with scan_clk at both clock pins together. At the top the two pins
# take it over separate trunks of 450 to 800 ps, whose 5% OCV alone takes 45 to 80 ps from every hold
# check between the receiver and core sides (flat shift hold on the layouts of run 008). Hold repair
# in shift keeps that much more on those paths alone; this bound is the flow's and not sign-off's.
proc hold_margin_across_receiver {margin} {
  set_mode r1
  set receiver [all_registers -clock rx_clk -cells]
  set core [all_registers -clock clk_core -cells]
  set_mode shift
  set_min_delay $margin -from $receiver -to $core
  set_min_delay $margin -from $core -to $receiver
  set_mode r1
  puts [format "clock: hold in shift keeps %.1f ps more between %d receiver and %d core registers" \
    $margin [llength $receiver] [llength $core]]
}

# Hold repair in shift keeps the given margin more on paths from the given inputs; a bound of the
# flow's, not of sign-off's.
proc hold_margin_from_inputs {ports margin} {
  set_mode shift
  set_min_delay $margin -from [get_ports $ports]
  set_mode r1
  puts [format "clock: hold in shift keeps %.1f ps more from %d inputs" $margin [llength [get_ports $ports]]]
}
