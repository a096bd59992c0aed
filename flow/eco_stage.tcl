source flow/setup.tcl
source flow/scenes.tcl
source flow/checks.tcl
source $::env(PNR_HOOKS)
source $::env(LEVEL_SETTINGS)
set modes {r1 r2 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints $level $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
routing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# NETS AND CELLS OF THE PATCH
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

proc patch_net {kind name} {
  set block [ord::get_db_block]
  switch $kind {
    old - new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the patch is not in the database"
      }
      return $net
    }
    tie0 - tie1 {
      set master [expr {$kind eq "tie0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
      set index [incr ::tie_count]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::eco_prefix}_tie_$index]
      set net [odb::dbNet_create $block ${::eco_prefix}_tie_net_$index]
      [$inst findITerm [expr {$kind eq "tie0" ? "L" : "H"}]] connect $net
      return $net
    }
  }
  error "eco: pin kind $kind"
}
set tie_count 0
# Names of new cells and nets start with the release's own prefix, since a database may hold an
# earlier ECO's.
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]

proc connect_pins {inst pins} {
  foreach pin $pins {
    lassign $pin name kind net_name
    if {$kind eq "none"} continue
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $name"
    }
    $iterm connect [patch_net $kind $net_name]
  }
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "eco: the database already holds a cell named $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  connect_pins $inst $pins
  lappend added $inst
}

# New flops are scan flops of the same drive and flavour, with the scan enable of the flop whose
# clock leaf they share.
set new_flops {}
foreach register $eco_registers {
  lassign $register name master clock_net clock_like pins
  # Brackets in a register's name are part of the name, as the netlist's other registers keep them.
  set name [string map {[ \\[ ] \\]} $name]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  connect_pins $inst $pins
  [$inst findITerm CLK] connect [patch_net old $clock_net]
  set like [$block findInst $clock_like]
  [$inst findITerm SE] connect [[$like findITerm SE] getNet]
  lappend added $inst
  lappend new_flops $inst
}

set rewired {}
foreach connection $eco_connections {
  lassign $connection name pin was
  set inst [$block findInst $name]
  set iterm [$inst findITerm [lindex $pin 0]]
  if {[[$iterm getNet] getName] ne $was} {
    error "eco: $name/[lindex $pin 0] is on [[$iterm getNet] getName], not $was"
  }
  $iterm disconnect
  connect_pins $inst [list $pin]
  lappend rewired $was
}
puts "eco: [llength $eco_cells] gates, [llength $eco_registers] flops and $tie_count tie cells added, [llength $rewired] register inputs moved"

# DEAD LOGIC
# Gates of the start whose outputs no longer reach a load are removed, and so on back through their
# inputs. Registers, macros and clock cells stay.
set removed {}
set removed_inputs {}
set loose_nets $rewired
while {[llength $loose_nets]} {
  set name [lindex $loose_nets 0]
  set loose_nets [lrange $loose_nets 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [regexp {^(clkbuf|clkload|clknet)} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend loose_nets [$input getName]
      lappend removed_inputs [$input getName]
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates of the start left without a load and removed"

# PLACEMENT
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

# Each new cell starts at the mean of the pins that it joins, new cells after old ones, and only new
# cells move in legalisation; the cells of the start stay locked where they are.
proc joined_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^clknet|^net_scan|scan_en} [$net getName]]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}
foreach round {1 2 3} {
  foreach inst $added {
    set points [joined_points $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
with_start_cells_locked $start_cells detailed_placement
moved_cells $start_cells "the first legalisation"

# SCAN
# Each new flop goes into the chain just ahead of the nearest flop on its own clock leaf, so the
# chains stay in their domain; the flop's output drives the next scan input, as elsewhere.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set stitched {}
foreach flop $new_flops {
  set leaf [[$flop findITerm CLK] getNet]
  set best "NULL"
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || $other in $new_flops || ![string match SDFH* [[$other getMaster] getName]]} continue
    if {$best eq "NULL" || [distance $flop $other] < [distance $flop $best]} {
      set best $other
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan flop of the start on the clock leaf of [$flop getName]"
  }
  set scan_in [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend stitched [list [$flop getName] [$best getName] [$scan_in getName]]
  puts "eco: scan flop [$flop getName] stitched ahead of [$best getName]"
}

# CHANGED NETS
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
set touched [changed_nets $start_cells]
foreach name [concat $rewired [lmap entry $stitched { lindex $entry 2 }]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach entry $removed_inputs {
  set net [$block findNet $entry]
  if {$net ne "NULL"} {
    dict set touched $entry $net
  }
}

# TIMING ON THE NEW PATHS
# Only new cells may change: every cell of the start is kept as it is while setup and hold are repaired on
# the global routes of the new nets and the routed wires of the rest.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
# A new net with many loads (a select of many bits) needs buffers for its slew before timing repair.
# The 1.1 top had none, and its stage ran without this step.
set repair_new_nets [expr {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)}]
with_start_cells_locked $start_cells {
  if {$repair_new_nets} {
    repair_design -slew_margin 10
  }
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_timing -hold -hold_margin 10 -skip_pin_swap
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
moved_cells $start_cells "repair"

# ROUTING
global_route -start_incremental
with_start_cells_locked $start_cells detailed_placement
moved_cells $start_cells "the second legalisation"
set touched [dict merge $touched [changed_nets $start_cells]]
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
moved_cells $start_cells "filling"

# HELD WIRES
# The router loads the wires already routed and may move them to make way, and it renews the metal
# patches of every net that it holds as routed. Each net of the start that the change leaves alone is made
# special for the route, with its wires and vias copied as special shapes, so that the router takes
# them as fixed; the copies go once the route is done, and the net's own wires were never touched.
# Nets with wire on the lower layers over or beside a new cell stay free, since a held wire there
# would short or crowd the new cell's pins; they are routed again with the changed nets. Clock nets
# are always held unless they gain a sink, so that no trunk of the tree is routed again.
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
  if {!$::free_clock_wires && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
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

set report_dir [file dirname $::env(DB_OUT)]
# A net is left free where its lower wires come within this distance of a new cell (um).
set free_margin [expr {[info exists ::env(ECO_FREE_MARGIN)] ? $::env(ECO_FREE_MARGIN) : 1.0}]
# Clock wires stay held unless ECO_FREE_CLOCK is 1. Where new cells are legalized far from their
# logic, into rows under held clock wires, the router could not reach their pins past them.
set free_clock_wires [expr {[info exists ::env(ECO_FREE_CLOCK)] && $::env(ECO_FREE_CLOCK)}]
lassign [hold_wires $touched $start_cells $free_margin] held freed
foreach name $freed {
  dict set touched $name [$block findNet $name]
}
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_routing_layer -output_drc $report_dir/eco_drc.rpt -verbose 1
release_wires $held

# RECORD
set moved [llength [moved_cells $start_cells "routing"]]
set record [open $report_dir/eco_record.txt w]
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added_count
  }
}
puts $record "cells added $added_count"
puts $record "cells removed [llength $removed]"
puts $record "cells of the start changed or moved $moved"
puts $record "nets routed again [dict size $touched]"
foreach entry $removed {
  puts $record "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $stitched {
  puts $record "scan [lindex $entry 0] ahead of [lindex $entry 1]"
}
close $record
if {$moved} {
  error "eco: $moved cells of the start changed or moved"
}

# CHECKS
detailed_route -check_only -output_drc $report_dir/eco_final_drc.rpt
set violations [routing_violations $report_dir/eco_final_drc.rpt]
puts "eco: $violations routing violations"
if {$violations != 0} {
  error "eco: the routed layout breaks the rules in $violations places ($report_dir/eco_final_drc.rpt)"
}
check_antennas
check_supplies

# OUTPUTS
set stem [file rootname $::env(DB_OUT)]
write_db $::env(DB_OUT)
write_def $stem.def
write_verilog $stem.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $stem.spef
foreach mode $modes {
  set_mode $mode
  puts "eco: $mode"
  report_worst_slack -max
  report_worst_slack -min
}
