# Layout steps that only laypnr has. The flow scripts call these procs by their own names, so that
# another router needs only a new copy of this file.

# Nets whose wires are estimated, repaired and routed on the given layers only (MIN-MAX).
proc route_nets_on_layers {nets layers} {
  if {![llength $nets]} {
    error "route_nets_on_layers: no nets given"
  }
  set_net_routing -layers $layers $nets
  puts "hooks: [llength $nets] nets kept on $layers"
}

# Repair against coupling noise on resets, block inputs and wires over blocks, which laypnr does
# unasked (set_signoff_parts -noise_cures); no limit of the project asks for it.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
  puts "hooks: noise repair off ([get_signoff_parts])"
}

# Violations left by the router's last check: the markers that it stores under DRC, which its report
# (-output_drc) must list one by one. detailed_route -check_only returns nothing. A missing category
# or report, a line of the report that reads otherwise, or a mismatch is an error, never a zero.
proc routing_violations {report} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "routing_violations: the router stored no DRC markers"
  }
  set markers [$category getMarkerCount]
  if {![file readable $report]} {
    error "routing_violations: no report $report"
  }
  set listed 0
  set boxes 0
  set channel [open $report]
  foreach line [split [read -nonewline $channel] "\n"] {
    if {[regexp {^violation type: \S} $line]} {
      incr listed
    } elseif {[regexp {^\tbbox = .* on Layer \S+$} $line]} {
      incr boxes
    } elseif {![regexp {^\tsrcs:} $line]} {
      close $channel
      error "routing_violations: $report: unread line '$line'"
    }
  }
  close $channel
  if {$boxes != $listed || $listed != $markers} {
    error "routing_violations: $report lists $listed violations with $boxes boxes, the database holds $markers markers"
  }
  return $markers
}

# Case analysis taken off the given ports in every mode, so that slew limits are checked or repaired
# as sign-off checks them: laypnr's timer gives a net that case analysis holds constant no slew of its
# own, where OpenSTA times it as if it switched. Returns the values for restore_case_analysis; no
# setup or hold repair may run in between, since paths of the freed ports are timed then.
proc release_case_analysis {ports} {
  set held {}
  set current [sta::cmd_mode_name]
  foreach mode [get_modes] {
    set_mode [get_name $mode]
    foreach port [get_ports $ports] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend held [get_name $mode] [get_name $port] $value
        unset_case_analysis $port
      }
    }
  }
  set_mode $current
  puts "hooks: case analysis taken off [expr {[llength $held] / 3}] ports"
  return $held
}

# Case analysis set again as release_case_analysis found it.
proc restore_case_analysis {held} {
  set current [sta::cmd_mode_name]
  foreach {mode port value} $held {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
  set_mode $current
  puts "hooks: case analysis set again on [expr {[llength $held] / 3}] ports"
}
