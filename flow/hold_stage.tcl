source flow/setup.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/eco_procs.tcl
source flow/clock.tcl
source $::env(PNR_HOOKS)
source $::env(PNR_HOOKS_1_3)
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

# TIMING
# On sign-off's extraction of the routed input, with the SDC read after it.
define_mode_scenes $modes $corners
read_spef $::env(SPEF_IN)
read_mode_constraints $level $modes
recover_bounds
set report_dir [file dirname $::env(DB_OUT)]
set block [ord::get_db_block]
set start_slacks [worst_slacks $modes]
report_slacks "start" $start_slacks

set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CLASSES OF PATH
# Each class of hold path keeps its own margin. A class is repaired with the paths of every other
# class set false for hold, and those exceptions are taken back after it. Taking back an exception
# from a list of ports also takes back the SDC's own exceptions from any of them, so in each mode
# the port lists hold only the inputs that have a hold path there, and the inputs without one are
# counted before and after.
set internal [concat [all_registers] [get_cells -quiet -filter "is_macro"]]
set scan_inputs {}
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  if {[get_property $pin lib_pin_name] eq "SI" && [string match SDFH* [get_property [$pin instance] ref_name]]} {
    lappend scan_inputs $pin
  } else {
    lappend data_pins $pin
  }
}
# Register data paths within one clock of r1, and those that cross between clocks, such as a
# partition's receiver and core sides.
set_mode r1
set data_specs {}
set crossing_specs {}
set data_pin_set {}
foreach pin $data_pins {
  dict set data_pin_set [get_full_name $pin] $pin
}
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock -cells]
  if {![llength $registers]} continue
  set own {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[dict exists $data_pin_set [get_full_name $pin]]} {
      dict set own [get_full_name $pin] $pin
    }
  }
  set other {}
  dict for {name pin} $data_pin_set {
    if {![dict exists $own $name]} {
      lappend other $pin
    }
  }
  if {[dict size $own]} {
    lappend data_specs [list -from $registers -to [dict values $own]]
  }
  if {[llength $other]} {
    lappend crossing_specs [list -from $registers -to $other]
  }
}
set macros [get_cells -quiet -filter "is_macro"]
if {[llength $macros]} {
  lappend data_specs [list -from $macros -to $data_pins]
}

set macro_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins $pin
      } else {
        lappend macro_pins $pin
      }
    }
  }
}

proc camera_port {port patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [get_full_name $port]]} {
      return 1
    }
  }
  return 0
}
proc untimed_inputs {mode} {
  set_mode $mode
  set untimed {}
  foreach port [all_inputs -no_clocks] {
    if {![llength [find_timing_paths -path_delay min -from $port -group_path_count 1]]} {
      lappend untimed [get_full_name $port]
    }
  }
  return $untimed
}
set paths {}
set untimed {}
foreach mode $modes {
  dict set untimed $mode [untimed_inputs $mode]
  set camera {}
  set other_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in [dict get $untimed $mode]} continue
    if {[camera_port $port $camera_ports]} {
      lappend camera $port
    } else {
      lappend other_inputs $port
    }
  }
  dict set paths $mode [dict create \
    camera [list [list -from $camera]] \
    port [list [list -from $other_inputs] [list -to [all_outputs]]] \
    partition [list [list -from $internal -to $partition_pins]] \
    macro [list [list -from $internal -to $macro_pins]] \
    scan_in [list [list -from $internal -to $scan_inputs]] \
    crossing $crossing_specs \
    data $data_specs]
  puts [format "hold: %s: %d camera inputs, %d other inputs with hold paths, %d without" \
    $mode [llength $camera] [llength $other_inputs] [llength [dict get $untimed $mode]]]
}
set_mode [lindex $modes 0]
puts [format "hold: %d scan inputs, %d data pins, %d macro pins, %d partition pins" \
  [llength $scan_inputs] [llength $data_pins] [llength $macro_pins] [llength $partition_pins]]

proc class_exceptions {paths class action} {
  foreach mode $::modes {
    set_mode $mode
    dict for {other specs} [dict get $paths $mode] {
      if {$other eq $class} continue
      foreach spec $specs {
        if {![llength [lindex $spec 1]] || ([llength $spec] == 4 && ![llength [lindex $spec 3]])} continue
        if {$action eq "set"} {
          set_false_path -hold {*}$spec
        } else {
          unset_path_exceptions -hold {*}$spec
        }
      }
    }
  }
  set_mode [lindex $::modes 0]
}

# HOLD REPAIR
# Only new cells go in: every cell of the start keeps its size and place. The library's hold cells
# are the only ones that repair may add, since one of them gives the delay of two or three buffers.
# Repair keeps the setup slack of every path above the level's 1.2 worst slack in r1 as sign-off read
# it: on paths inside the level the router's timer reads what sign-off reads. The router reads r2 up
# to 22 ps below sign-off at the ports, so a floor of r2 in its terms would refuse hold cells that
# sign-off allows; sign-off's goals hold the worst slack of both modes to the 1.2 figures.
remove_fillers
global_route -start_incremental

# SCAN LOADS OFF LATE NETS
# A flop's output that is late in r1 or r2 no longer drives its scan hop straight once the hold cells
# that stood there are gone: a hold cell beside the flop drives the scan input, as before.
unset_dont_use $hold_cell_masters
set late_drivers {}
foreach mode {r1 r2} {
  set_mode $mode
  foreach pin $scan_inputs {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $late_drivers [$net getName]]} continue
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slack_max] < [dict get $setup_floor $mode] + $scan_load_guard} {
      dict set late_drivers [$net getName] $driver
    }
  }
}
set_mode r1
set isolated 0
foreach pin $scan_inputs {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $late_drivers [$net getName]]} continue
  set driver [dict get $late_drivers [$net getName]]
  insert_buffer -buffer_cell $scan_load_cell -net [$net getName] -load_pins [list $pin]
  set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  lassign [[$driver getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr isolated
}
puts "hold: $isolated scan inputs moved off late nets behind $scan_load_cell"
report_slacks "after the scan loads" [worst_slacks $modes]

set kept {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set_dont_use {BUF* INV* CKINV*}
with_start_cells_locked $start_cells {
  foreach {class margin} $repair_margins {
    class_exceptions $paths $class set
    puts "hold: class $class, margin $margin ps"
    repair_hold_missed $margin $repair_setup_floor
    class_exceptions $paths $class unset
  }
}
unset_dont_use {BUF* INV* CKINV*}
set_dont_use $flow_dont_use
foreach mode $modes {
  if {[untimed_inputs $mode] ne [dict get $untimed $mode]} {
    error "hold: the inputs without a hold path in $mode changed during repair"
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
moved_cells $start_cells "repair"
set hold_added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict incr hold_added [[$inst getMaster] getName]
  }
}
puts "hold: cells added $hold_added"
report_slacks "after repair" [worst_slacks $modes]

# ROUTING
with_start_cells_locked $start_cells detailed_placement
moved_cells $start_cells "legalisation"
set touched [changed_nets $start_cells]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
moved_cells $start_cells "filling"

set free_margin [expr {[info exists ::env(ECO_FREE_MARGIN)] ? $::env(ECO_FREE_MARGIN) : 0.3}]
lassign [hold_wires $touched $start_cells $free_margin] held freed
foreach name $freed {
  dict set touched $name [$block findNet $name]
}
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_routing_layer -output_drc $report_dir/hold_drc.rpt -verbose 1
release_wires $held

# RECORD
set moved [llength [moved_cells $start_cells "routing"]]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
set record [open $report_dir/hold_record.txt w]
puts $record "cells added $added"
puts $record "cells of the start changed or moved $moved"
puts $record "nets routed again [dict size $touched]"
dict for {master count} $hold_added {
  puts $record "added $master $count"
}
close $record
if {$moved} {
  error "hold: $moved cells of the start changed or moved"
}

# CHECKS
detailed_route -check_only -output_drc $report_dir/hold_final_drc.rpt
set violations [routing_violations $report_dir/hold_final_drc.rpt]
puts "hold: $violations routing violations"
if {$violations != 0} {
  error "hold: the routed layout breaks the rules in $violations places ($report_dir/hold_final_drc.rpt)"
}
check_antennas
check_supplies

# OUTPUTS
set stem [file rootname $::env(DB_OUT)]
write_db $::env(DB_OUT)
write_def $stem.def
write_verilog $stem.v
