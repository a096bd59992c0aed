source flow/setup.tcl
source flow/scenes.tcl
source flow/eco.tcl
source flow/clock.tcl
source flow/lsched_top/channel.tcl
source $::env(PNR_HOOKS)
set modes {r1 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_mode_constraints lsched_top $modes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
skip_noise_repair
route_nets_on_layers [channel_nets] $channel_layers
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# ROUTED TIMING
# Global routes foretell the routed wires only roughly: the routed top met setup on global routes
# and missed it by 3.1 ps at SS in r1 once extracted. This stage repairs setup, and hold after it,
# on the extracted routed wires, and routes again only the nets whose cells changed or moved; it
# removes no buffer but the hold buffers of HOLD DELAY ON SETUP PATHS, whose joined nets it lists,
# so that every other changed net has a cell that changed or moved.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns

# RECEIVER CLOCKS
# Each receiver chain is trimmed on the extracted wires until its rx_clk pin arrives with its
# clk_core pin in shift at FF, where the partition's crossings have the least hold margin. A stage
# swapped to the super-low-Vt buffer of the same footprint arrives sooner, one swapped to regular Vt
# later, and no wire changes.
proc receiver_lag {camera scene} {
  expr {[mean_arrival [get_pins u_port$camera/clk_core] $scene] -
        [mean_arrival [get_pins u_port$camera/rx_clk] $scene]}
}
set block [ord::get_db_block]
foreach camera {0 1 2 3 4 5 6 7} {
  set stages {}
  foreach inst [$block getInsts] {
    if {[string match u_rx_mux${camera}_u_mux_delay* [$inst getName]]} {
      lappend stages $inst
    }
  }
  set lag [receiver_lag $camera shift_FF]
  set start $lag
  set swapped 0
  foreach stage $stages {
    if {abs($lag) <= 1.5} break
    set master [[$stage getMaster] getName]
    set flavour [expr {$lag > 0 ? "R" : "SL"}]
    $stage swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _$flavour]]
    set trimmed [receiver_lag $camera shift_FF]
    if {abs($trimmed) >= abs($lag)} {
      $stage swapMaster [[ord::get_db] findMaster $master]
      break
    }
    set lag $trimmed
    incr swapped
  }
  puts [format "eco: rx_clk of u_port%d leads its clk_core by %.1f ps at FF in shift, %.1f after %d of %d stages swapped; %.1f ps at SS" \
    $camera $start $lag $swapped [llength $stages] [receiver_lag $camera shift_SS]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wns_before [sta::worst_slack_cmd max]
global_route -start_incremental

# HOLD DELAY ON SETUP PATHS
# Hold repair at global route keeps 30 ps on estimated wires, and left chains of hold buffers where
# the routed wires need far less: in run 009 nine of them (260 ps at SS) stood on the paths from
# m_axis_tready into the stream's skid register, whose setup slack in r1 at SS was +2.9 ps at
# sign-off while their hold slack was 73.5 ps or more at FF in every mode. On each path whose setup
# slack in r1 is under the given bound, a hold buffer with a single load is removed while the hold
# slack through it, less its own delay at the fast corner, keeps the given margin in every scene.
# The net that joins its driver and load is routed again with the changed cells' nets.
proc hold_delay_on_setup_paths {setup_below hold_keep} {
  set block [ord::get_db_block]
  set_mode r1
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_below] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }
  set rejoined {}
  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] != 2 || [llength [$out getBTerms]] != 0} continue
    set driver [$in getFirstOutput]
    if {$driver eq "NULL"} continue
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    set delay [expr {max([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
                         [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
    set slack [get_property $y slack_min]
    if {$slack - $delay < $hold_keep} continue
    # Its driver and its load, by name: a later removal may join their nets again.
    lappend rejoined [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend rejoined [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    remove_buffers $name
    incr removed
    puts [format "eco: hold buffer %s removed: hold slack %.1f ps less its delay %.1f ps" $name $slack $delay]
  }
  puts "eco: $removed of [llength $candidates] hold buffers on paths under $setup_below ps of setup slack in r1 removed"
  return $rejoined
}

# The nets on the pins that HOLD DELAY ON SETUP PATHS joined, where the pins' cells are still there.
proc rejoined_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set rejoined [hold_delay_on_setup_paths 25.0 30.0]
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
# Flat timing read hold on the camera inputs into the partitions in shift up to 18 ps below this
# stage's reading through the partitions' timing views (flat check of run 009), and 23 ps below on
# cam7_fv once the hold buffers above were removed (+1.8 ps flat at SS against the 25 ps that this
# stage kept), so they keep 40 ps more. Their setup slack in r1 is 3.7 ns.
hold_margin_from_inputs {cam*_data* cam*_fv cam*_lv} 40.0
repair_timing -hold -hold_margin 5 -skip_pin_swap

# LONG WIRES
# The routed top failed sign-off's slew limit (0.32 ns) on 53 pins at SS, all on 8 nets of 75 to
# 207 um driven by INVx1, INVx2 or BUFx2 cells, while this tool's own timer read under 0.16 ns there.
# Seven of them are on the scan enable tree, which the timer leaves without slew (see SLEW LIMITS),
# and one drives scan_out[6] through its kept port buffer, which repair does not touch. Every
# inverter or buffer of drive 2 or less that drives 70 um of wire or more is made four times as
# strong, and eight times over 140 um.
proc stronger_master {master drive} {
  foreach name [list [regsub {x(p[0-9]+|[0-9]+)f?_ASAP7} $master "x${drive}_ASAP7"] \
                     [regsub {x(p[0-9]+|[0-9]+)f?_ASAP7} $master "x${drive}f_ASAP7"]] {
    set found [[ord::get_db] findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return "NULL"
}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  if {$length < 70} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x(p[0-9]+|1|2)f?_ASAP7} $master]} continue
    set stronger [stronger_master $master [expr {$length >= 140 ? 8 : 4}]]
    if {$stronger eq "NULL"} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $stronger
    $inst setDoNotTouch $kept
    incr upsized
  }
}
puts "eco: $upsized drivers of long wires made stronger"

# SLEW LIMITS
# Sign-off times the scan enable tree, which case analysis holds constant in every mode, as if it
# switched, while this tool's timer gives such nets no slew (tools/README.rst). The scan controls are
# freed while the limits are repaired; the margin covers sign-off's extraction, whose slews read up
# to 5% above this stage's.
set held [release_case_analysis {scan_en test_mode}]
repair_design -slew_margin 10
restore_case_analysis $held

# PIN ACCESS
# Where the router crosses a cell's pin stub in M1 it may cover a V0 of the cell whole, which
# leaves a V0.M1.AUX.3 marker. Every cell whose stub the routed wires cross is moved off the M1
# track (flow/eco.tcl), and the change list below routes its nets again. Crossings that the new
# routes make are listed, not mended: a second routing pass over two nets left an open here.
move_off_track [crossed_cells]
detailed_placement
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} [rejoined_nets $rejoined] {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells changed, added or moved; [dict size $touched] nets routed again"
global_route -end_incremental
global_connect
check_placement -verbose
set report_dir [file dirname $::env(DB_OUT)]
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $report_dir/eco_drc.rpt -verbose 1
set crossed [crossed_cells]
puts "eco: router M1 crosses pin stubs of [llength $crossed] cells after routing: $crossed"

# RESULTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set held [release_case_analysis {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
restore_case_analysis $held
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(DB_OUT)
