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
