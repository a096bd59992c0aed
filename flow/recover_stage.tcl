source flow/setup.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/eco_procs.tcl
source $::env(PNR_HOOKS)
source $::env(LEVEL_SETTINGS)
source $::env(RECOVER_SETTINGS)
set modes {r1 r2 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
source $platform/setRC.tcl
set_dont_use $flow_dont_use
routing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIMING OF THE START
# The start is timed on the extraction that sign-off makes of it. The SDC is read after the
# parasitics, since the port budgets take their reference pins from the clock arrivals then.
define_mode_scenes $modes $corners
read_spef $::env(SPEF_IN)
read_mode_constraints $level $modes
set report_dir [file dirname $::env(DB_OUT)]
set block [ord::get_db_block]
set db [ord::get_db]

set start_slacks [worst_slacks $modes]
report_slacks "start" $start_slacks

set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SCAN CHAINS OF THE START
# Each scan input is traced back through buffers to the flop, lock-up latch, inverter or port that
# drives it. A chain is cut into segments there; a segment keeps its first and last flop, so that its
# entry, its exit, its sense and the flop ahead of each latch stay as they are.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "recover: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName]]
    }
    if {[string match DLL* $master]} {
      return [list latch [$inst getName]]
    }
    if {[string match INV* $master]} {
      return [list inverter [$inst getName]]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "recover: scan path into [[$iterm getInst] getName] passes $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set scan_flops {}
set successor {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  set source [scan_source [$inst findITerm SI]]
  if {[lindex $source 0] eq "flop"} {
    set from [lindex $source 1]
  } else {
    set from [join $source :]
  }
  if {[dict exists $successor $from]} {
    error "recover: $from drives the scan inputs of [dict get $successor $from] and [$inst getName]"
  }
  dict set successor $from [$inst getName]
}
set segments {}
dict for {from first} $successor {
  if {![regexp {^(port|latch|inverter):} $from]} continue
  set segment [list $first]
  set name $first
  while {[dict exists $successor $name]} {
    set name [dict get $successor $name]
    lappend segment $name
  }
  lappend segments $segment
}
set traced [tcl::mathop::+ {*}[lmap segment $segments { llength $segment }]]
if {$traced != [llength $scan_flops]} {
  error "recover: segments hold $traced of [llength $scan_flops] scan flops"
}
puts "recover: [llength $scan_flops] scan flops in [llength $segments] segments"

# CLOCK ARRIVALS
# The late arrival at each scan flop in shift at the fast corner, where scan hops need hold.
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> name early late]} {
    error "recover: no clock arrival at $pin in $scene"
  }
  return $late
}
set_mode shift
set arrival {}
foreach inst $scan_flops {
  dict set arrival [$inst getName] [late_arrival [$inst getName]/CLK shift_FF]
}
set_mode r1

# SCAN ORDER
# The place order of the start stays the frame of each segment. It is cut into windows of a few
# flops between fixed ends, and each window takes, of its place order, its flops sorted by falling
# clock arrival and a nearest-neighbour walk that keeps the arrival falling, the order whose hops
# come later at their scan inputs by the least (beyond the allowance), and then the shortest. No
# window gets longer than in the place order, and no hop longer than the bound unless the place
# order had one there.
proc location_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc hop_length {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc key_less {a b} {
  foreach x $a y $b {
    if {$x != $y} { return [expr {$x < $y}] }
  }
  return 0
}
proc window_key {order arrival place allowance} {
  set late 0.0
  set length 0
  set longest 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set late [expr {$late + max(0.0, [dict get $arrival $b] - [dict get $arrival $a] - $allowance)}]
    set hop [hop_length [dict get $place $a] [dict get $place $b]]
    incr length $hop
    set longest [expr {max($longest, $hop)}]
  }
  list $late $length $longest
}
proc falling_walk {first inner arrival place allowance} {
  set order {}
  set here $first
  while {[llength $inner]} {
    set best {}
    foreach name $inner {
      set late [expr {[dict get $arrival $name] - [dict get $arrival $here] > $allowance}]
      set key [list $late [hop_length [dict get $place $here] [dict get $place $name]]]
      if {![llength $best] || [key_less $key [lindex $best 0]]} {
        set best [list $key $name]
      }
    }
    set here [lindex $best 1]
    lappend order $here
    set inner [lsearch -all -inline -not -exact $inner $here]
  }
  return $order
}
proc order_segment {segment arrival bound window allowance} {
  set place {}
  foreach name $segment {
    dict set place $name [location_of $name]
  }
  set order [list [lindex $segment 0]]
  for {set start 0} {$start < [llength $segment] - 1} {incr start [expr {$window + 1}]} {
    set end [expr {min($start + $window + 1, [llength $segment] - 1)}]
    set first [lindex $segment $start]
    set last [lindex $segment $end]
    set inner [lrange $segment [expr {$start + 1}] [expr {$end - 1}]]
    set sorted [lmap entry [lsort -real -decreasing -index 1 [lmap name $inner { list $name [dict get $arrival $name] }]] { lindex $entry 0 }]
    set plain_key [window_key [list $first {*}$inner $last] $arrival $place $allowance]
    set limit [expr {max($bound, [lindex $plain_key 2])}]
    set best [list $plain_key $inner]
    foreach candidate [list $sorted [falling_walk $first $inner $arrival $place $allowance]] {
      set key [window_key [list $first {*}$candidate $last] $arrival $place $allowance]
      if {[lindex $key 2] <= $limit && [lindex $key 1] <= [lindex $plain_key 1] && [key_less $key [lindex $best 0]]} {
        set best [list $key $candidate]
      }
    }
    lappend order {*}[lindex $best 1] $last
  }
  return $order
}

proc hop_figures {segments arrival} {
  set hops 0
  set later 0
  set length 0.0
  set longest 0.0
  set lag 0.0
  foreach segment $segments {
    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
      set hop [microns [hop_length [location_of $a] [location_of $b]]]
      set late [expr {[dict get $arrival $b] - [dict get $arrival $a]}]
      incr hops
      set length [expr {$length + $hop}]
      set longest [expr {max($longest, $hop)}]
      if {$late > 0} {
        incr later
        set lag [expr {$lag + $late}]
      }
    }
  }
  format "%d hops, %.0f um in all (longest %.1f um), %d clocked later at the scan input, by %.0f ps in all" \
    $hops $length $longest $later $lag
}

set ordered [lmap segment $segments {
  order_segment $segment $arrival [dbu $scan_hop_bound] $scan_window $scan_skew_allowance
}]
foreach segment $segments new $ordered {
  if {[lsort $segment] ne [lsort $new] || [lindex $segment 0] ne [lindex $new 0] || [lindex $segment end] ne [lindex $new end]} {
    error "recover: the new order of the segment from [lindex $segment 0] lost or moved a flop or an end"
  }
}
puts "recover: scan hops of the start: [hop_figures $segments $arrival]"
puts "recover: scan hops in the new order: [hop_figures $ordered $arrival]"

# THRESHOLD FLAVOURS
# A low or super-low Vt cell off the clock network goes to regular Vt of the same footprint where
# its setup slack in r1 and r2 keeps the headroom above the start's worst slack. Batches whose swaps
# bring a mode's worst slack under the start's are taken back.
proc slacks_kept {start_slacks} {
  set slacks [worst_slacks {r1 r2}]
  foreach mode {r1 r2} {
    if {[lindex [dict get $slacks $mode] 0] < [lindex [dict get $start_slacks $mode] 0]} {
      return 0
    }
  }
  return 1
}
proc regular_twin {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin
  [ord::get_db] findMaster $twin
}
proc setup_slack {inst mode} {
  set_mode $mode
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set swap_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {[regexp $vt_keep [$inst getName]] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} continue
  if {[regular_twin [$master getName]] eq "NULL"} continue
  set room 1e30
  foreach mode {r1 r2} {
    lassign [dict get $start_slacks $mode] floor
    set room [expr {min($room, [setup_slack $inst $mode] - $floor)}]
  }
  if {$room >= 1e29 || $room < $vt_headroom} continue
  lappend swap_candidates [list $room $inst [$master getName]]
}
foreach entry $swap_candidates {
  lassign $entry room inst master
  $inst swapMaster [regular_twin $master]
}
# A swapped cell whose paths came within the guard of the start's worst slack is taken back, until
# none is left; a mode whose worst slack still fell takes every swap back.
set swapped_cells [lmap entry $swap_candidates { lindex $entry 1 }]
set masters {}
foreach entry $swap_candidates {
  dict set masters [lindex $entry 1] [lindex $entry 2]
}
for {set round 1} {$round <= 10} {incr round} {
  set back {}
  foreach inst $swapped_cells {
    foreach mode {r1 r2} {
      if {[setup_slack $inst $mode] - [lindex [dict get $start_slacks $mode] 0] < $vt_guard} {
        lappend back $inst
        break
      }
    }
  }
  if {![llength $back]} break
  foreach inst $back {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $inst]]
  }
  set kept {}
  foreach inst $swapped_cells {
    if {$inst ni $back} {
      lappend kept $inst
    }
  }
  set swapped_cells $kept
  puts "recover: round $round of the swaps, [llength $back] taken back"
}
if {![slacks_kept $start_slacks]} {
  foreach inst $swapped_cells {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $inst]]
  }
  puts "recover: the swaps lowered a worst setup slack in r1 or r2, and all of them were taken back"
  set swapped_cells {}
}
set swapped {}
foreach inst $swapped_cells {
  dict set swapped [$inst getName] [list [dict get $masters $inst] [[$inst getMaster] getName]]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set taken_back [expr {[llength $swap_candidates] - [dict size $swapped]}]
puts "recover: [dict size $swapped] cells swapped to regular Vt, [llength $swap_candidates] with $vt_headroom ps of headroom, $taken_back taken back"
report_slacks "after the swaps" [worst_slacks $modes]

# HOLD-REPAIR CELLS
# Every hold-repair cell of the start goes; the hold stage puts delay back where sign-off's hold
# slack, with the margin of its class of path, needs it.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      error "recover: hold cell [$inst getName] is a [[$inst getMaster] getName]"
    }
    lappend hold_cells $inst
  }
}
remove_fillers
global_route -start_incremental
set touched {}
set removed {}
foreach inst $hold_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
}
set names [lmap inst $hold_cells { $inst getName }]
if {[llength $names]} {
  remove_buffers {*}$names
}
# Buffers next to a kept port buffer are refused by remove_buffers; their pins are joined by hand.
proc join_across {inst} {
  set block [ord::get_db_block]
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {[llength [$in getBTerms]] && [llength [$out getBTerms]]} {
    error "recover: [$inst getName] joins two ports"
  }
  if {[llength [$out getBTerms]]} {
    lassign [list $out $in] in out
  }
  odb::dbInst_destroy $inst
  foreach iterm [$out getITerms] {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $in
    $load setDoNotTouch $kept
  }
  foreach bterm [$out getBTerms] {
    $bterm disconnect
    $bterm connect $in
  }
  odb::dbNet_destroy $out
}
set joined 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    join_across $inst
    incr joined
  }
  dict unset start_cells $name
}
puts "recover: [llength $names] hold-repair cells removed, $joined of them next to port buffers"

# NEW SCAN ORDER
set rewired 0
foreach new $ordered {
  foreach previous [lrange $new 0 end-1] name [lrange $new 1 end] {
    set si [[$block findInst $name] findITerm SI]
    set qn [[[$block findInst $previous] findITerm QN] getNet]
    if {[$si getNet] eq $qn} continue
    dict set touched [[$si getNet] getName] 1
    dict set touched [$qn getName] 1
    $si disconnect
    $si connect $qn
    incr rewired
  }
}
puts "recover: $rewired scan inputs moved"
foreach segment $ordered {
  foreach previous [lrange $segment 0 end-1] name [lrange $segment 1 end] {
    if {[lindex [scan_source [[$block findInst $name] findITerm SI]] 1] ne $previous} {
      error "recover: $name does not follow $previous in its chain"
    }
  }
}

# ROUTING
set nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set nets $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched $nets
global_route -end_incremental
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
moved_cells $start_cells "filling"

lassign [hold_wires $touched $start_cells 0.0] held freed
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_routing_layer -output_drc $report_dir/recover_drc.rpt -verbose 1
release_wires $held

# RECORD
set moved [llength [moved_cells $start_cells "routing"]]
set record [open $report_dir/recover_record.txt w]
puts $record "cells added 0"
puts $record "cells removed [llength $removed]"
puts $record "cells resized [dict size $swapped]"
puts $record "cells of the start changed or moved $moved"
puts $record "nets routed again [dict size $touched]"
puts $record "scan inputs moved $rewired"
foreach entry $removed {
  puts $record "removed [lindex $entry 0] [lindex $entry 1]"
}
dict for {name masters} $swapped {
  puts $record "resized $name [lindex $masters 0] [lindex $masters 1]"
}
foreach segment $ordered {
  puts $record "segment [join $segment { }]"
}
close $record
if {$moved} {
  error "recover: $moved cells of the start changed or moved"
}

# CHECKS
detailed_route -check_only -output_drc $report_dir/recover_final_drc.rpt
set violations [routing_violations $report_dir/recover_final_drc.rpt]
puts "recover: $violations routing violations"
if {$violations != 0} {
  error "recover: the routed layout breaks the rules in $violations places ($report_dir/recover_final_drc.rpt)"
}
check_antennas
check_supplies

# OUTPUTS
set stem [file rootname $::env(DB_OUT)]
write_db $::env(DB_OUT)
write_def $stem.def
write_verilog $stem.v
