# LAYOUT CHECKS
# Each stops the stage with an error, so a bad floorplan or grid never reaches the next stage.

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    if {[$inst getOrient] ni $orientations} {
      error "macro $name stands in [$inst getOrient], not one of $orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
