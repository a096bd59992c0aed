set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

# INPUTS
# A missing netlist or parasitics file stops the run, so no report is written from a partial design.
foreach name {TOP_NETLIST PORT_NETLIST TOP_SPEF PORT_SPEF TOP_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "flat_timing: $name is missing or unreadable"
    exit 1
  }
}

# LIBRARIES
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only, which serves every corner with the derate below.
foreach sram {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# FLAT NETLIST
# The partition's final netlist stands under each of the eight instances in place of its timing view.
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lsched_top
foreach partition $partitions {
  set cell [get_cells $partition]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "lsched_port"} {
    puts "flat_timing: $partition is not an lsched_port instance"
    exit 1
  }
}

# PARASITICS
# Read before the SDC, whose port budgets count from the mean clock arrival on these wires.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PORT_SPEF)
}

# CONSTRAINTS
# The mode's constraints as the top alone holds them at this corner, written out whole, so that the
# port budgets count from the same reference registers as in the top's own timing. Read here, the
# mode file would take the mean clock arrival over every partition register instead.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The top's SDC sees each partition through its timing view, so the partition's own exceptions are
# added here: the line buffer's derate and the bounds on its rx_clk and clk_core crossings.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
if {$mode ne "shift"} {
  set core_period [get_property [get_clocks clk_core] period]
  foreach camera {0 1 2 3 4 5 6 7} {
    # Receiver crossings of partition u_port$camera: one core period, no hold check.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk$camera] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks rx_clk$camera]
    set_false_path -hold -from [get_clocks rx_clk$camera] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk$camera]
  }
}

# SLACK
set out [open $report w]
puts $out "design lsched_top mode $mode corner $corner"
puts $out "netlist top $::env(TOP_NETLIST) port $::env(PORT_NETLIST)"
puts $out "parasitics top $::env(TOP_SPEF) port $::env(PORT_SPEF)"
puts $out [format "setup wns %.2f tns %.2f" [worst_slack -max] [total_negative_slack -max]]
puts $out [format "hold wns %.2f tns %.2f" [worst_slack -min] [total_negative_slack -min]]

# In shift the scan flops take SI alone, so the hold of the scan path is given apart from that of
# the functional inputs, which the Liberty's checks do not qualify by SE.
if {$mode eq "shift"} {
  set scan_hold 1e30
  foreach pin [get_pins -hierarchical -filter "name == SI" *] {
    set slack [get_property $pin slack_min]
    if {$slack < $scan_hold} {
      set scan_hold $slack
    }
  }
  puts $out [format "scan_hold wns %.2f" $scan_hold]
}

# CLOCK SINKS
# Each sink's arrival on the rising edge, late and early, less that of its tree's root. A partition
# pin is no timing node, so the rx_clk root is the driver of the top's net into the pin, which
# counts the top's last wire into the partition's insertion.
proc driver_of {hierarchical_pin} {
  set net [get_nets -of_objects [get_pins $hierarchical_pin]]
  foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  error "no driver on the net into $hierarchical_pin"
}

proc write_sinks {out clock root sinks} {
  set root_late [get_property $root arrival_max_rise]
  set root_early [get_property $root arrival_min_rise]
  puts $out [format "root %s %s late %.2f early %.2f sinks %d" $clock [get_full_name $root] $root_late $root_early [llength $sinks]]
  foreach pin $sinks {
    puts $out [format "sink %s %s late %.2f early %.2f" $clock [get_full_name $pin] \
      [expr {[get_property $pin arrival_max_rise] - $root_late}] [expr {[get_property $pin arrival_min_rise] - $root_early}]]
  }
}

if {$mode ne "shift"} {
  # The SRAMs' clock pins are added where the register search has not found them.
  set core_sinks [all_registers -clock clk_core -clock_pins -edge_triggered]
  set names [lmap pin $core_sinks { get_full_name $pin }]
  foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $sram]/clk
    if {$name ni $names} {
      lappend core_sinks [get_pins $name]
    }
  }
  write_sinks $out clk_core [get_pins u_clock_mux.u_scan_mux.u_mux/Y] $core_sinks
  foreach camera {0 1 2 3 4 5 6 7} {
    write_sinks $out rx_clk$camera [driver_of u_port$camera/rx_clk] \
      [all_registers -clock rx_clk$camera -clock_pins -edge_triggered]
  }
}

# CLOCK NETWORK SLEW
# The worst slew over every pin that a clock reaches: buffers, gates, muxes and clock pins.
set tree_pins 0
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  incr tree_pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "tree_slew worst %.2f pin %s pins %d" $worst_slew $worst_pin $tree_pins]
puts $out "end"
close $out

# PATHS
report_checks -path_delay max -group_path_count 5 -format end > [file rootname $report].paths
report_checks -path_delay min -group_path_count 5 -format end >> [file rootname $report].paths
report_checks -path_delay max -digits 1 >> [file rootname $report].paths
report_checks -path_delay min -digits 1 >> [file rootname $report].paths
