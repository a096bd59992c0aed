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
# removes no buffer, so that every changed net has a cell that changed or moved.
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
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
# Flat timing read hold on the camera inputs into the partitions in shift up to 18 ps below this
# stage's reading through the partitions' timing views (flat check of run 009), so they keep 20 ps
# more.
hold_margin_from_inputs {cam*_data* cam*_fv cam*_lv} 20.0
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
