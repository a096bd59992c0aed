# TIMING SCENES
# Setup and hold of every listed mode at the slow and the fast corner in one session, so that repairs
# see r1 and shift together. The first mode takes the scenes that define_corners makes.

proc corner_libs {corner} {
  set platform $::env(PLATFORM_DIR)
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    lappend files [string map [list _slow.lib [dict get {SS _slow.lib FF _fast.lib TT _typical.lib} $corner]] $lib]
  }
  return $files
}

proc read_corner_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# The scenes of the other modes come first, so that a mode's port delays find its own registers when
# its SDC is read.
proc define_mode_scenes {modes corners} {
  set_mode [lindex $modes 0]
  foreach mode [lrange $modes 1 end] {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set_mode [lindex $modes 0]
}

proc read_mode_constraints {level modes} {
  foreach mode $modes {
    read_sdc -mode $mode constraints/$level.$mode.sdc
  }
  foreach mode $modes {
    set_mode $mode
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}
