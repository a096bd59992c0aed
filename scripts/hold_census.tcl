set platform $::env(PLATFORM_DIR)
set signoff $::env(SIGNOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)

# INPUTS
set role [dict get {SS slow FF fast TT typical} $corner]
set seq_dir $signoff/liberty$platform/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  # Sign-off times the flops with its own copies of the SEQ libraries, so these are read too.
  lappend libraries $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  lappend libraries $platform/lib/NLDM/$sram.lib
}
if {$level eq "lsched_top"} {
  lappend libraries $::env(PORT_VIEWS)/lsched_port_$role.lib
}
set odb_file $signoff/layout/final.odb
set spef_file $signoff/parasitics/$corner.spef
set sdc_file constraints/$level.$mode.sdc
foreach file [concat $libraries $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "hold_census: cannot read $file"
    exit 1
  }
}

# DESIGN
suppress_message STA 1212
# Between clk_core and rx_clk, every path search warns that the periods have no common multiple.
suppress_message STA 1010
foreach file $libraries {
  read_liberty $file
}
read_db $odb_file
read_spef $spef_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The SDC and its helper read these as sign-off sets them, and the helper takes its port budgets
# from the propagated clock arrivals.
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The SDC asks for arrivals before its set_load lines, and the timer keeps the nets' reduced
# models from then on, so the parasitics are read again.
read_spef $spef_file

set out [open $out_file w]
puts $out [join [list session $level $mode $corner] \t]
puts $out [join [list worst [format %.3f [worst_slack -min]] [format %.3f [worst_slack -max]]] \t]

# HELPERS
proc value {object property} {
  if {[sta::object_type $object] eq "Port"} {
    set object [[sta::top_instance] find_pin [get_full_name $object]]
  }
  set found [get_property $object $property]
  if {$found eq "" || abs($found) > 1e6} {
    return inf
  }
  format %.3f $found
}

proc pins_of {cell direction} {
  get_pins -of_objects $cell -filter "direction == $direction"
}

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc center {object} {
  if {[sta::object_type $object] eq "Port"} {
    set box [[sta::sta_to_db_port $object] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$object instance]] getBBox]
  }
  list [expr {0.5 * ([$box xMin] + [$box xMax]) / $::micron}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $::micron}]
}

proc distance {from to} {
  lassign [center $from] x1 y1
  lassign [center $to] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# The pins and ports on a pin's net other than the pin itself.
proc net_others {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set found {}
  foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {$other ne $pin} {
      lappend found $other
    }
  }
  return $found
}

proc driver_of {pin} {
  foreach other [net_others $pin] {
    set kind [sta::object_type $other]
    set direction [get_property $other direction]
    if {($kind eq "Port" && $direction eq "input") || ($kind eq "Pin" && $direction eq "output")} {
      return $other
    }
  }
  return ""
}

proc is_hold {cell} {
  regexp {^hold[0-9]+$} [get_full_name $cell]
}

proc is_macro {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc is_register {master} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)} $master
}

# An input port, or a buffer that an input port drives.
proc from_input_port {driver} {
  if {$driver eq ""} {
    return 0
  }
  if {[sta::object_type $driver] eq "Port"} {
    return 1
  }
  set cell [$driver instance]
  set inputs [pins_of $cell input]
  if {[llength $inputs] != 1 || ![regexp {^BUF} [get_property $cell ref_name]]} {
    return 0
  }
  set source [driver_of [lindex $inputs 0]]
  expr {$source ne "" && [sta::object_type $source] eq "Port"}
}

proc endpoint_class {pin} {
  if {[sta::object_type $pin] eq "Port" || [$pin is_top_level_port]} {
    return port
  }
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[is_macro $cell]} {
    return macro
  }
  if {[regexp {^SDFH} $master] && [get_property $pin lib_pin_name] eq "SI"} {
    return scan-in
  }
  if {[is_register $master]} {
    return data
  }
  return logic
}

# The worse transition's hold slack at a pin, and the min arrival of that transition there.
proc worst_hold {pin} {
  set rise [value $pin slack_min_rise]
  set fall [value $pin slack_min_fall]
  if {$rise eq "inf" && $fall eq "inf"} {
    return {inf inf rise}
  }
  set edge [expr {($fall eq "inf" || ($rise ne "inf" && $rise <= $fall)) ? "rise" : "fall"}]
  list [value $pin slack_min_$edge] [value $pin arrival_min_$edge] $edge
}

# HOLD CHAINS
# A chain starts at a hold cell whose driver is no hold cell and takes in every hold cell that it
# reaches through hold cells alone; the other loads on the way are its endpoints.
set wire_resistance 0.0323151
set wire_capacitance 0.173323
set endpoint_capacitance 0.6
set early_derate 0.95
set hold_cells [lsort [lmap cell [get_cells -quiet hold*] { if {![is_hold $cell]} continue; set cell }]]
set seen 0
foreach head $hold_cells {
  set input [lindex [pins_of $head input] 0]
  set driver [driver_of $input]
  if {$driver ne "" && [sta::object_type $driver] eq "Pin" && [is_hold [$driver instance]]} continue
  set cells [list $head]
  set endpoints {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set cell [lindex $cells $index]
    foreach load [net_others [lindex [pins_of $cell output] 0]] {
      if {[sta::object_type $load] eq "Pin" && [is_hold [$load instance]]} {
        lappend cells [$load instance]
      } else {
        lappend endpoints $load
      }
    }
  }
  incr seen [llength $cells]
  set driver_name none
  if {$driver ne ""} {
    set driver_name [get_full_name $driver]
  }
  set masters [lmap cell $cells { get_property $cell ref_name }]
  puts $out [join [list chain [get_full_name $head] $driver_name [from_input_port $driver] [llength $cells] \
    [join [lmap cell $cells { get_full_name $cell }] ,] [join $masters ,]] \t]
  foreach endpoint $endpoints {
    lassign [worst_hold $endpoint] slack arrival edge
    set start [value $input arrival_min_$edge]
    set delay inf
    if {$arrival ne "inf" && $start ne "inf"} {
      set delay [format %.3f [expr {$arrival - $start}]]
    }
    set length [distance $input $endpoint]
    set wire [expr {$early_derate * $wire_resistance * $length * (0.5 * $wire_capacitance * $length + $endpoint_capacitance)}]
    # A hold cell ahead of a gate serves the endpoint of the worst hold path through that gate.
    set class [endpoint_class $endpoint]
    set final $endpoint
    if {$class eq "logic"} {
      set final ""
      foreach path [find_timing_paths -through $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {$final eq "" || [$path slack] < $worst} {
          set final [$path pin]
          set worst [$path slack]
        }
      }
    }
    set final_name none
    set final_class none
    if {$final ne ""} {
      set final_name [get_full_name $final]
      set final_class [endpoint_class $final]
    }
    puts $out [join [list end [get_full_name $head] [get_full_name $endpoint] $class $final_name $final_class \
      $slack $delay [format %.3f $wire] [format %.2f $length] $edge] \t]
  }
}
if {$seen != [llength $hold_cells]} {
  puts "hold_census: the chains hold $seen of [llength $hold_cells] hold cells"
  exit 1
}
puts $out [join [list hold_cells [llength $hold_cells]] \t]

# SCAN HOPS
# Each scan flop's SI is traced back through buffers and inverters to the cell that launches the
# bit, with the clock arrivals at both clock pins.
if {$mode eq "shift"} {
  foreach flop [get_cells *] {
    if {![regexp {^SDFH} [get_property $flop ref_name]]} continue
    set scan_in [pin_named $flop SI]
    set holds 0
    set others {}
    set pin $scan_in
    set driver [driver_of $pin]
    while {$driver ne "" && [sta::object_type $driver] eq "Pin"} {
      set cell [$driver instance]
      if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} break
      if {[is_hold $cell]} {
        incr holds
      } else {
        lappend others [get_full_name $cell]:[get_property $cell ref_name]
      }
      set pin [lindex [pins_of $cell input] 0]
      set driver [driver_of $pin]
    }
    set capture_clock [pin_named $flop CLK]
    if {$driver eq ""} {
      set kind none
    } elseif {[sta::object_type $driver] eq "Port"} {
      set kind port
    } elseif {[is_macro [$driver instance]]} {
      set kind macro
    } elseif {[is_register [get_property [$driver instance] ref_name]]} {
      set kind register
    } else {
      set kind logic
    }
    set launch_clock ""
    if {$kind eq "register"} {
      set launch_clock [pin_named [$driver instance] CLK]
    }
    set times {}
    foreach clock_pin [list $launch_clock $capture_clock] {
      foreach property {arrival_min_rise arrival_max_rise} {
        if {$clock_pin eq ""} {
          lappend times inf
        } else {
          lappend times [value $clock_pin $property]
        }
      }
    }
    lassign [worst_hold $scan_in] slack arrival
    set length inf
    if {$driver ne ""} {
      set length [format %.2f [distance $driver $scan_in]]
    }
    set driver_name none
    if {$driver ne ""} {
      set driver_name [get_full_name $driver]
    }
    puts $out [join [list hop [get_full_name $flop] $driver_name $kind \
      $holds [llength $others] {*}$times $slack $arrival $length [join $others ,]] \t]
  }
}

# SETUP SLACK OF LOGIC CELLS
# The worst setup slack through each cell's outputs, for the later choice of threshold voltages.
if {$corner eq "SS"} {
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set slack inf
    foreach pin [pins_of $cell output] {
      set found [value $pin slack_max]
      if {$found ne "inf" && ($slack eq "inf" || $found < $slack)} {
        set slack $found
      }
    }
    puts $out [join [list setup [get_full_name $cell] $master $slack] \t]
  }
}

puts $out finished
close $out
puts "hold_census: $level $mode $corner written to $out_file"
