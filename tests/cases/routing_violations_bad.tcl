# A damaged copy of a routed level: one AOI21 or OAI21 cell mirrored in its row with its wires left as
# they were, so that they miss its pins. The router's report on that copy goes to REPORT_OUT cut
# short after the first marker's type, so that no count can be read from it, and whole to *_whole.rpt.
source flow/setup.tcl
source flow/eco.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[regexp {^(AOI|OAI)21x} [[$inst getMaster] getName]]} {
    set victim [$inst getName]
    break
  }
}
if {$victim eq ""} {
  error "routing_violations_bad: no AOI21 or OAI21 cell"
}
mirror_in_row [list $victim]
puts "routing_violations_bad: $victim mirrored"
write_db $::env(DB_OUT)

set report [file rootname $::env(REPORT_OUT)]_whole.rpt
detailed_route -check_only -output_drc $report
set channel [open $report]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set first [lsearch -regexp $lines {^violation type:}]
if {$first < 0} {
  error "routing_violations_bad: the mirrored cell left no marker"
}
set channel [open $::env(REPORT_OUT) w]
puts $channel [join [concat [lrange $lines 0 $first] [list "\tsrcs: net:"]] "\n"]
close $channel
