# SCAN
# Flops are swapped for their scan twins after the floorplan, and the chains are stitched by place
# after the first global placement.

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set flop [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $flop]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# The clock root of a flop: the port or the first cell other than a clock gate, buffer or inverter
# on the way back from its clock pin.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# A synchronizer's first stage: the logic ahead of its D reaches back to an asynchronous port or to
# a flop of another domain. The search runs through combinational cells, so that a select that is
# gated on its way to the flop is found too.
proc first_stage {flop asynchronous_ports domain_of} {
  set domain [dict get $domain_of [$flop getName]]
  set nets [list [[$flop findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_ports} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $domain_of [$driver getName]]} {
        if {[dict get $domain_of [$driver getName]] ne $domain} {
          return 1
        }
      } elseif {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      } else {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return 0
}

# Puts last in each run of flops of one root a flop that is no synchronizer's first stage, so that
# neither the chain's end nor the flop ahead of a lock-up latch samples another domain.
proc end_runs_off_first_stages {part asynchronous_ports domain_of} {
  set result {}
  set run {}
  foreach flop [concat $part [list ""]] {
    if {[llength $run] && ($flop eq "" ||
        [dict get $domain_of [$flop getName]] ne [dict get $domain_of [[lindex $run 0] getName]])} {
      set index [expr {[llength $run] - 1}]
      while {$index >= 0 && [first_stage [lindex $run $index] $asynchronous_ports $domain_of]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan: every flop of a run on [dict get $domain_of [[lindex $run 0] getName]] is a synchronizer's first stage"
      }
      lappend result {*}[linsert [lreplace $run $index $index] end [lindex $run $index]]
      set run {}
    }
    if {$flop ne ""} {
      lappend run $flop
    }
  }
  return $result
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# chains: a list of {roots ports}. The flops of the roots, in this order and each root's in
# serpentine order of place, are cut into as many chains as ports gives {scan_in scan_out} pairs.
# Where a chain passes from one root to the next, a lock-up latch on the first root's clock holds
# the shifted bit for half a cycle.
proc stitch_scan_chains {chains asynchronous_ports {band 5.0}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set top [[$block getDieArea] yMax]
  set flops_of {}
  set domain_of {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set root [clock_root $inst]
    dict lappend flops_of $root $inst
    dict set domain_of [$inst getName] $root
  }

  set covered [concat {*}[lmap chain $chains { lindex $chain 0 }]]
  foreach root [dict keys $flops_of] {
    if {$root ni $covered} {
      error "scan: [llength [dict get $flops_of $root]] flops clocked from $root are on no chain"
    }
  }

  foreach chain $chains {
    lassign $chain roots ports
    set order {}
    foreach root $roots {
      if {![dict exists $flops_of $root]} {
        error "scan: no scan flop is clocked from $root"
      }
      set ranked {}
      foreach flop [dict get $flops_of $root] {
        lassign [$flop getLocation] x y
        set row [expr {int(($top - $y) / ($band * $units))}]
        lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $flop]
      }
      lappend order {*}[lmap entry [lsort -integer -index 0 [lsort -real -index 1 $ranked]] { lindex $entry 2 }]
    }

    set parts [llength $ports]
    set size [expr {([llength $order] + $parts - 1) / $parts}]
    foreach pair $ports {
      lassign $pair scan_in scan_out
      set part [lrange $order 0 [expr {$size - 1}]]
      set order [lrange $order $size end]

      set part [end_runs_off_first_stages $part $asynchronous_ports $domain_of]

      set previous [[$block findBTerm $scan_in] getNet]
      set previous_root ""
      set latches 0
      foreach flop $part {
        set root [dict get $domain_of [$flop getName]]
        if {$previous_root ne "" && $root ne $previous_root} {
          set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_[$flop getName]"]
          [$latch findITerm D] connect $previous
          [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
          set previous [odb::dbNet_create $block "scan_lockup_[$flop getName]_q"]
          [$latch findITerm Q] connect $previous
          lassign [$previous_flop getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          incr latches
        }
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
        set previous_root $root
        set previous_flop $flop
      }
      set out [$block findBTerm $scan_out]
      set old [$out getNet]
      $out disconnect
      $out connect $previous
      remove_dead_drivers $old
      puts "scan: chain $scan_in to $scan_out on $roots holds [llength $part] flops and $latches lock-up latches"
    }
  }
}
