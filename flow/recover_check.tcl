source flow/setup.tcl
source flow/scenes.tcl
source flow/eco_procs.tcl
source $::env(PNR_HOOKS)
source $::env(LEVEL_SETTINGS)
source $::env(RECOVER_SETTINGS)
set modes {r1 r2 shift}
set corners {SS FF}
set ::clock_tree_built 1
read_corner_libs $corners
read_db $::env(DB_IN)
define_mode_scenes $modes $corners
read_spef $::env(SPEF_IN)
read_mode_constraints $level $modes

# ROUTED TIMING
# The stage's result on sign-off's extraction: hold met in every mode at both corners. Setup is
# reported against the floor, as this timer reads it up to 19 ps below sign-off; sign-off's goals
# hold the worst setup slack of r1 and r2 at SS to the 1.2 figures.
set failures {}
set report [open $::env(REPORT_OUT) w]
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set scene [expr {$mode eq [lindex $modes 0] ? $corner : "${mode}_$corner"}]
    set setup [scene_worst $scene max]
    set hold [scene_worst $scene min]
    puts $report [format "%s %s setup %.2f hold %.2f" $mode $corner $setup $hold]
    if {$hold < 0} {
      lappend failures "hold $hold ps in $mode at $corner"
    }
    if {$corner eq "SS" && [dict exists $setup_floor $mode] && $setup < [dict get $setup_floor $mode]} {
      puts $report [format "  under the floor of %.1f ps by %.2f ps" [dict get $setup_floor $mode] [expr {[dict get $setup_floor $mode] - $setup}]]
    }
  }
}
close $report
if {[llength $failures]} {
  error "check: [join $failures {; }]"
}
puts "check: hold met in every mode at both corners"
