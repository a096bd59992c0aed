source flow/setup.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/eco_procs.tcl
source flow/clock.tcl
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
recover_bounds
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
  set buffered 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $buffered]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "recover: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName] $buffered]
    }
    if {[string match DLL* $master]} {
      return [list latch [$inst getName] $buffered]
    }
    if {[string match INV* $master]} {
      return [list inverter [$inst getName] $buffered]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "recover: scan path into [[$iterm getInst] getName] passes $master [$inst getName]"
    }
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      set buffered 1
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A hop through a buffer that repaired a long wire is kept as it is: the flop behind it starts a
# segment of its own.
set scan_flops {}
set successor {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  lassign [scan_source [$inst findITerm SI]] kind source buffered
  if {$kind eq "flop" && !$buffered} {
    set from $source
  } elseif {$kind eq "flop"} {
    set from buffered:[$inst getName]
  } else {
    set from $kind:$source
  }
  if {[dict exists $successor $from]} {
    error "recover: $from drives the scan inputs of [dict get $successor $from] and [$inst getName]"
  }
  dict set successor $from [$inst getName]
}
set segments {}
dict for {from first} $successor {
  if {![regexp {^(port|latch|inverter|buffered):} $from]} continue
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
# flops between fixed ends, and synchronizer stages are always window ends. Each window takes, of
# its place order, its flops sorted by falling clock arrival and a nearest-neighbour walk that keeps
# the arrival falling, the order whose hops come later at their scan inputs by the least (beyond
# the allowance), and then the shortest. No window gets longer than in the place order, and a hop
# over the bound stays only between the flops that it joined there.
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
proc long_hops {order place bound} {
  set hops {}
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if {[hop_length [dict get $place $a] [dict get $place $b]] > $bound} {
      lappend hops $a>$b
    }
  }
  return $hops
}
proc order_segment {segment arrival bound window allowance fixed} {
  set place {}
  foreach name $segment {
    dict set place $name [location_of $name]
  }
  set order [list [lindex $segment 0]]
  set last_index [expr {[llength $segment] - 1}]
  set start 0
  while {$start < $last_index} {
    set end [expr {min($start + $window + 1, $last_index)}]
    for {set index [expr {$start + 1}]} {$index < $end} {incr index} {
      if {[regexp $fixed [lindex $segment $index]]} {
        set end $index
        break
      }
    }
    set first [lindex $segment $start]
    set last [lindex $segment $end]
    set inner [lrange $segment [expr {$start + 1}] [expr {$end - 1}]]
    set sorted [lmap entry [lsort -real -decreasing -index 1 [lmap name $inner { list $name [dict get $arrival $name] }]] { lindex $entry 0 }]
    set plain [list $first {*}$inner $last]
    set plain_key [window_key $plain $arrival $place $allowance]
    set plain_long [long_hops $plain $place $bound]
    set best [list $plain_key $inner]
    foreach candidate [list $sorted [falling_walk $first $inner $arrival $place $allowance]] {
      set trial [list $first {*}$candidate $last]
      set key [window_key $trial $arrival $place $allowance]
      set long_kept 1
      foreach hop [long_hops $trial $place $bound] {
        if {$hop ni $plain_long} {
          set long_kept 0
        }
      }
      if {$long_kept && [lindex $key 1] <= [lindex $plain_key 1] && [key_less $key [lindex $best 0]]} {
        set best [list $key $candidate]
      }
    }
    lappend order {*}[lindex $best 1] $last
    set start $end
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
  order_segment $segment $arrival [dbu $scan_hop_bound] $scan_window $scan_skew_allowance $scan_fixed_flops
}]
foreach segment $segments new $ordered {
  if {[lsort $segment] ne [lsort $new] || [lindex $segment 0] ne [lindex $new 0] || [lindex $segment end] ne [lindex $new end]} {
    error "recover: the new order of the segment from [lindex $segment 0] lost or moved a flop or an end"
  }
}
puts "recover: scan hops of the start: [hop_figures $segments $arrival]"
puts "recover: scan hops in the new order: [hop_figures $ordered $arrival]"

# THRESHOLD FLAVOURS
# A low or super-low Vt gate off the clock network goes to regular Vt of the same footprint where its
# setup slack in r1 and r2 keeps the headroom above the floor, the worst slack of the 1.2 layout as
# this timer reads it. Registers, latches and clock gates keep their flavour. In the partition,
# gates on paths from its inputs or to its outputs keep theirs too, since the top times those paths
# again with less slack than the partition's budgets leave.
# A mode whose start reads under the floor (the floor is given to 0.1 ps) must not fall below its start.
proc slacks_kept {floor start_slacks} {
  set slacks [worst_slacks {r1 r2}]
  foreach mode {r1 r2} {
    set least [expr {min([dict get $floor $mode], [lindex [dict get $start_slacks $mode] 0])}]
    if {[lindex [dict get $slacks $mode] 0] < $least} {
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
set port_cones {}
if {$vt_keep_port_cones} {
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    if {[get_full_name $cell] ne ""} {
      dict set port_cones [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
}
# A gate that drives a clock pin or a clock net is on the clock network, whatever its name.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string toupper [[$load getMTerm] getName]] eq "CLK"} {
        return 1
      }
    }
  }
  return 0
}
set swap_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {[dict exists $port_cones [$inst getName]] || [drives_clock $inst]} continue
  if {[regexp $vt_keep [$inst getName]] || [regexp {^hold[0-9]+$} [$inst getName]] || [regexp {^(ICG|DLL|DHL)} [$master getName]]} continue
  if {[regular_twin [$master getName]] eq "NULL"} continue
  set room 1e30
  foreach mode {r1 r2} {
    set room [expr {min($room, [setup_slack $inst $mode] - [dict get $setup_floor $mode])}]
  }
  if {$room >= 1e29 || $room < $vt_headroom} continue
  lappend swap_candidates [list $room $inst [$master getName]]
}
foreach entry $swap_candidates {
  lassign $entry room inst master
  $inst swapMaster [regular_twin $master]
}
# A swapped cell whose paths came within the guard of the floor is taken back, until none is left,
# and after ten rounds every one that is left goes back. A mode whose worst slack still fell under
# the floor takes every swap back.
set swapped_cells [lmap entry $swap_candidates { lindex $entry 1 }]
set masters {}
foreach entry $swap_candidates {
  dict set masters [lindex $entry 1] [lindex $entry 2]
}
for {set round 1} {$round <= 10} {incr round} {
  set back {}
  foreach inst $swapped_cells {
    foreach mode {r1 r2} {
      if {$round == 10 || [setup_slack $inst $mode] - [dict get $setup_floor $mode] < $vt_guard} {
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
if {![slacks_kept $setup_floor $start_slacks]} {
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
# The buffers of the classes that the hold stage rebuilds go in any case: those on scan hops, since
# the hops change, and those before register data and SRAM pins, whose delay fewer hold cells give.
# Every other one goes where the hold slack of the paths through it, less its delay and that of the
# cells already taken out ahead of it on its chain, keeps the margin of its class of path in every
# mode. Its delay is taken from the late arrivals, which bound it at both corners. A cell's class is
# the first of camera, port, partition, macro, clock crossing, scan input and data among the paths
# through it, and a path is a port's where logic reaches the chain from a data input.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      error "recover: hold cell [$inst getName] is a [[$inst getMaster] getName]"
    }
    dict set hold_cells [$inst getName] $inst
  }
}

proc hold_child_cells {inst hold_cells} {
  set children {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $hold_cells $name] && [$iterm isInputSignal]} {
      lappend children $name
    }
  }
  return $children
}

# The classes of the pins that a hold cell reaches through other hold cells.
proc load_classes {inst hold_cells partition_master} {
  set classes {}
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$current findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
      dict set classes port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[dict exists $hold_cells [$load getName]]} {
        lappend todo $load
      } elseif {[$master isBlock]} {
        dict set classes [expr {[$master getName] eq $partition_master ? "partition" : "macro"}] 1
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        dict set classes scan_in 1
      } else {
        dict set classes data 1
      }
    }
  }
  dict keys $classes
}

# The data inputs from which logic reaches a chain's input.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}
proc source_ports {pin data_inputs} {
  set ports {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[dict exists $data_inputs [get_full_name $start]]} {
      lappend ports [get_full_name $start]
    }
  }
  return $ports
}

set parent {}
dict for {name inst} $hold_cells {
  foreach child [hold_child_cells $inst $hold_cells] {
    dict set parent $child $name
  }
}
# A chain whose logic joins registers of different clocks in r1 crosses between domains, such as a
# partition's receiver and core sides, whose paths the flat shift timing judges across two trunks.
proc register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {[$inst findITerm CLK] eq "NULL"} continue
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      dict set clocks [get_full_name $clock] 1
    }
  }
  lsort [dict keys $clocks]
}
proc crosses {root last} {
  set_mode r1
  set launch [register_clocks [get_fanin -to [get_pins $root/A] -startpoints_only]]
  set capture [register_clocks [get_fanout -from [get_pins $last/Y] -endpoints_only]]
  expr {[llength $launch] && [llength $capture] && $launch ne $capture}
}

set cell_class {}
set cell_margin {}
set root_ports {}
set root_crosses {}
dict for {name inst} $hold_cells {
  set classes [load_classes $inst $hold_cells $partition_master]
  if {[llength $classes] > 1} {
    set classes [lsearch -all -inline -not -exact $classes scan_in]
  }
  set root $name
  while {[dict exists $parent $root]} {
    set root [dict get $parent $root]
  }
  if {![dict exists $root_ports $root]} {
    dict set root_ports $root [source_ports [get_pins $root/A] $data_inputs]
  }
  foreach port [dict get $root_ports $root] {
    set class port
    foreach pattern $camera_ports {
      if {[string match $pattern $port]} {
        set class camera
      }
    }
    lappend classes $class
  }
  set classes [lsort -unique $classes]
  if {$classes eq "data"} {
    if {![dict exists $root_crosses $root]} {
      dict set root_crosses $root [crosses $root $name]
    }
    if {[dict get $root_crosses $root]} {
      set classes crossing
    }
  }
  set margin 0.0
  foreach class $classes {
    set margin [expr {max($margin, [dict get $hold_margins $class])}]
  }
  set label data
  foreach class {data scan_in crossing macro partition port camera} {
    if {$class in $classes} {
      set label $class
    }
  }
  dict set cell_class $name $label
  dict set cell_margin $name $margin
}

set room {}
set delay {}
foreach mode $modes {
  set_mode $mode
  dict for {name inst} $hold_cells {
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    set slack [get_property $y slack_min]
    if {$slack eq "" || $slack > 1e29} {
      set slack 1e30
    }
    set cell_delay 0.0
    foreach edge {rise fall} {
      foreach side {min max} {
        set cell_delay [expr {max($cell_delay, [get_property $y arrival_${side}_$edge] - [get_property $a arrival_${side}_$edge])}]
      }
    }
    dict set room $name $mode [expr {$slack - [dict get $cell_margin $name]}]
    dict set delay $name [expr {max([expr {[dict exists $delay $name] ? [dict get $delay $name] : 0.0}], $cell_delay)}]
  }
}
set_mode [lindex $modes 0]

# From each chain's first cell down: a cell goes if every mode keeps its room once the cells taken
# out above it and its own delay are spent.
set going {}
set spent {}
set todo {}
dict for {name inst} $hold_cells {
  if {![dict exists $parent $name]} {
    lappend todo $name
    dict set spent $name 0.0
  }
}
while {[llength $todo]} {
  set name [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set above [dict get $spent $name]
  set goes [expr {[dict get $cell_class $name] in $hold_rebuild_classes}]
  if {!$goes} {
    set goes 1
    foreach mode $modes {
      if {[dict get $room $name $mode] - $above - [dict get $delay $name] < 0} {
        set goes 0
      }
    }
  }
  if {$goes} {
    dict set going $name 1
    set above [expr {$above + [dict get $delay $name]}]
  }
  foreach child [hold_child_cells [dict get $hold_cells $name] $hold_cells] {
    dict set spent $child $above
    lappend todo $child
  }
}
set kept_hold [expr {[dict size $hold_cells] - [dict size $going]}]
set by_class {}
dict for {name class} $cell_class {
  dict incr by_class "$class [expr {[dict exists $going $name] ? {removed} : {kept}}]"
}
puts "recover: of [dict size $hold_cells] hold-repair cells, [dict size $going] go and $kept_hold stay ($by_class)"
set hold_cells [lmap name [dict keys $going] { dict get $hold_cells $name }]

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
    if {[lindex [scan_source $si] 1] eq $previous} continue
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
