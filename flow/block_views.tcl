source flow/setup.tcl
set corner $::env(CORNER)
read_libs $corner
read_db $::env(DB_IN)
set block [ord::get_db_block]
set level [$block getName]
set out $::env(OUT_DIR)

# ABSTRACT
# The notch's obstructions only kept this level's router out of the upper right quarter. The chip
# places the lockstep controller there, so they are dropped from the session, and each whole-die
# rectangle that the abstract writes is cut into the two rectangles of the L.
if {$corner eq "SS"} {
  set die [$block getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [list [microns [$box xMin]] [microns [$box yMin]]]
    }
  }
  if {$notch eq ""} {
    error "block_views: $level has no placement blockage at its upper right corner"
  }
  lassign $notch notch_x notch_y
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] >= $notch_x && [microns [$box yMin]] >= $notch_y} {
      odb::dbObstruction_destroy $obstruction
    }
  }

  write_abstract_lef -bloat_occupied_layers $out/$level.die.lef
  set source [open $out/$level.die.lef]
  set lines [split [read $source] \n]
  close $source
  set cut 0
  set written {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent x y]
        && abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
      lappend written "${indent}RECT 0 0 $width $notch_y ;" "${indent}RECT 0 $notch_y $notch_x $height ;"
      incr cut
    } else {
      lappend written $line
    }
  }
  if {$cut == 0} {
    error "block_views: the abstract of $level has no whole-die obstruction to cut"
  }
  set target [open $out/$level.lef w]
  puts -nonewline $target [join $written \n]
  close $target
  file delete $out/$level.die.lef
  puts [format "abstract: %d layers cut to the L, notch from (%.3f, %.3f)" $cut $notch_x $notch_y]
}

# TIMING VIEW
# As the partition's views: one corner a session, the routed tree with its extracted wires, and no
# driving cells, which would count into every arc. The top's mode files set them unconditionally,
# so the command does nothing while they are read.
proc set_driving_cell {args} {}
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set name [dict get {SS slow FF fast TT typical} $corner]
report_clock_latency
write_timing_model -library_name ${level}_$name -cell_name $level $out/${level}_$name.lib
