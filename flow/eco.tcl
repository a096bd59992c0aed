# ROUTED ECO
# Mirrors each named cell left to right within its row, which keeps its site and its neighbours and
# moves its pins, so that the router reaches them another way. Returns the signal nets on those
# cells, whose wires are to be routed again.
proc mirror_in_row {names} {
  set block [ord::get_db_block]
  set touched {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation $x $y
    set moved [$inst getBBox]
    if {[$moved xMin] != $x || [$moved yMin] != $y} {
      error "eco: $name moved from ($x, $y) to ([$moved xMin], [$moved yMin])"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  return [lsort -unique $touched]
}

# PIN ACCESS
# M1 of the router, as boxes {xMin yMin xMax yMax}: the wires of a net and the M1 of its vias.
proc routed_m1_boxes {net layer} {
  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# An M1 pin box of a placed cell in the block's coordinates. Rows hold cells in R0, MY, MX and R180.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 {}
    MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default { error "eco: [$inst getName] stands in [$inst getOrient], which no row holds" }
  }
  set origin [$inst getBBox]
  set dx [$origin xMin]
  set dy [$origin yMin]
  return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

# A V0 in a cell's M1 pin must be as wide as that M1. Where a pin runs across M1's direction in a
# stub no taller than M1's width, the router may cross the stub in M1's direction, with a wire or a
# via's M1, on a track that passes over a V0 under the stub; M1 then reaches past that V0 on all four
# sides (V0.M1.AUX.3). The V0 lie in the cells' layouts only, so every such crossing away from both
# ends of the stub is taken. Returns {instance pin xMin yMin xMax yMax} for each, in database units.
proc pin_stub_crossings {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M1]
  set width [$layer getWidth]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set routed {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set stubs {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} continue
          if {[$box getDY] > $width || [$box getDX] <= [$box getDY]} continue
          lappend stubs [placed_box $inst $box]
        }
      }
      if {![llength $stubs]} continue
      if {![llength $routed]} {
        set routed [routed_m1_boxes $net $layer]
        if {![llength $routed]} break
      }
      foreach stub $stubs {
        lassign $stub sx1 sy1 sx2 sy2
        set below {}
        set above {}
        foreach box $routed {
          lassign $box x1 y1 x2 y2
          if {$x1 <= $sx1 || $x2 >= $sx2} continue
          if {$y1 < $sy1 && $y2 >= $sy1} { lappend below [list $x1 $x2] }
          if {$y1 <= $sy2 && $y2 > $sy2} { lappend above [list $x1 $x2] }
        }
        foreach low $below {
          foreach high $above {
            set x1 [expr {max([lindex $low 0], [lindex $high 0])}]
            set x2 [expr {min([lindex $low 1], [lindex $high 1])}]
            if {$x2 - $x1 >= $width} {
              lappend found [list [$inst getName] [[$iterm getMTerm] getName] $x1 $sy1 $x2 $sy2]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc crossed_cells {} {
  return [lsort -unique [lmap place [pin_stub_crossings] {lindex $place 0}]]
}

# A V0 under a pin stub is covered whole only where its centre lies on an M1 track. Moving a cell
# by one site (half an M1 pitch) takes every such V0 of the cell off its track; mirroring in place
# does the same only for a cell of an even number of sites, and otherwise just changes how the
# router reaches the pins. Each named cell moves to a free site on its right, else on its left,
# else is mirrored. Returns the signal nets on those cells.
proc move_off_track {names} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set touched {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set moved 0
    foreach shift [list $step [expr {-$step}]] {
      set x1 [expr {[$box xMin] + $shift}]
      set x2 [expr {[$box xMax] + $shift}]
      set inside 0
      foreach span [dict get $rows $y] {
        if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} continue
      set free 1
      foreach other [dict get $taken $y] {
        lassign $other ox1 ox2 oname
        if {$oname ne $name && $ox1 < $x2 && $ox2 > $x1} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set spans {}
      foreach other [dict get $taken $y] {
        if {[lindex $other 2] ne $name} {
          lappend spans $other
        }
      }
      dict set taken $y [linsert $spans end [list $x1 $x2 $name]]
      $inst setLocation $x1 $y
      if {[[$inst getBBox] xMin] != $x1 || [[$inst getBBox] yMin] != $y} {
        error "eco: $name did not move to ($x1, $y)"
      }
      set moved 1
      break
    }
    if {!$moved} {
      mirror_in_row [list $name]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  return [lsort -unique $touched]
}

# Routes again the nets of every cell whose pin stub the router still crosses, after moving those
# cells off the track. A cell crossed again after its move is mirrored in place for a second try.
# The query cannot see the V0, and most crossings lie beside them, so crossings left after that are
# listed and the stage goes on: the rule's own check over the GDS judges them.
proc mend_pin_access {bottom top report} {
  set moved {}
  set mirrored {}
  while {1} {
    set cells [crossed_cells]
    set fresh {}
    set again {}
    foreach name $cells {
      if {$name ni $moved} {
        lappend fresh $name
      } elseif {$name ni $mirrored} {
        lappend again $name
      }
    }
    if {![llength $again] && ![llength $fresh]} {
      puts "eco: [llength $moved] cells moved off the track, [llength $mirrored] of them mirrored after;\
        router M1 still crosses pin stubs of [llength $cells] cells: $cells"
      return $cells
    }
    set nets [move_off_track $fresh]
    if {[llength $again]} {
      lappend nets {*}[mirror_in_row $again]
    }
    lappend moved {*}$fresh
    lappend mirrored {*}$again
    set nets [lsort -unique $nets]
    puts "eco: [llength $fresh] cells moved off the track ($fresh), [llength $again] mirrored ($again);\
      [llength $nets] nets routed again"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
  }
}
