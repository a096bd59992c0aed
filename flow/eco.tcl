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
