# ROUTED ECO PROCS
# The cell and wire bookkeeping is that of the release 1.2 stage (flow/eco_stage.tcl), which keeps
# its own copy so that the 1.2 layouts rebuild from unchanged inputs.

proc moved_cells {start_cells step} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $start_cells $name] ne $now} {
      lappend moved $name
      puts "eco: after $step, cell $name of the start changed or moved: [dict get $start_cells $name] to $now"
    }
  }
  return $moved
}

# Repair and legalisation run with every cell of the start locked, so that only new cells move.
proc with_start_cells_locked {start_cells script} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  uplevel 1 $script
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

proc changed_nets {start_cells} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc new_cell_bins {start_cells margin bin} {
  set bins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
      for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
        dict lappend bins $i,$j $area
      }
    }
  }
  return $bins
}

proc near_new_cell {bins bin x0 y0 x1 y1} {
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach area [dict get $bins $i,$j] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 <= $ax1 && $ax0 <= $x1 && $y0 <= $ay1 && $ay0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc lower_wire_near_new_cell {net bins bin shape iterator} {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    return 0
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[shape_via $shape] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {M1 M2 M3 V0 V1 V2} && [near_new_cell $bins $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      return 1
    }
  }
  return 0
}

proc hold_wires {touched start_cells margin} {
  set bin [dbu 5.0]
  set bins [new_cell_bins $start_cells [dbu $margin] $bin]
  set held {}
  set freed {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    if {[lower_wire_near_new_cell $net $bins $bin $shape $iterator]} {
      lappend freed [$net getName]
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $copy [shape_via $shape] $x $y NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net $copy
  }
  puts "eco: [expr {[llength $held] / 2}] nets of the start held as special wires for the route, [llength $freed] beside new cells free"
  return [list $held $freed]
}

proc release_wires {held} {
  foreach {net copy} $held {
    odb::dbSWire_destroy $copy
    $net clearSpecial
  }
}

# WORST SLACKS
proc scene_worst {scene side} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Setup at the slow corner and hold at either, for each mode.
proc worst_slacks {modes} {
  set slacks {}
  foreach mode $modes {
    set_mode $mode
    set prefix [expr {$mode eq [lindex $::modes 0] ? "" : "${mode}_"}]
    dict set slacks $mode [list [scene_worst ${prefix}SS max] \
      [expr {min([scene_worst ${prefix}SS min], [scene_worst ${prefix}FF min])}]]
  }
  set_mode [lindex $::modes 0]
  return $slacks
}
proc report_slacks {label slacks} {
  dict for {mode pair} $slacks {
    puts [format "recover: %s, %s: setup %.1f ps, hold %.1f ps" $label $mode [lindex $pair 0] [lindex $pair 1]]
  }
}
