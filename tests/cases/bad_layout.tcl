# A damaged copy of the placed partition: the line buffer mirrored and one scan flop taken off its chain.
read_db $::env(DB_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    $scan_in disconnect
    break
  }
}
write_db $::env(DB_OUT)
