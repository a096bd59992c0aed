set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES AND NETLIST
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# PARASITICS
# Read before the SDC, whose port budgets count from the mean clock arrival on these wires.
read_spef $::env(SPEF)

# CONSTRAINTS
# With SDC_OUT the project's mode file is read with the routed tree and written out whole. Without
# it the given file is read alone, and a warning while reading it fails the session.
if {[info exists ::env(SDC_OUT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(SDC_OUT)
} else {
  with_output_to_variable messages [list read_sdc $::env(SDC_FILE)]
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    puts "handoff_sdc: $::env(SDC_FILE) does not read alone: $line"
    exit 1
  }
}

# WORST SLACK
# One line a check and path group, so that two sessions compare line by line.
set report [open $::env(REPORT) w]
set groups 0
foreach {check delay} {setup max hold min} {
  with_output_to_variable text [list report_checks -path_delay $delay -format slack_only -digits 3]
  foreach line [split $text \n] {
    if {[regexp {^(\S+(?: \S+)?)\s+(-?[0-9]+\.[0-9]+|INF)$} $line -> group slack]} {
      puts $report "$check $group $slack"
      incr groups
    }
  }
}
close $report
if {$groups == 0} {
  puts "handoff_sdc: no path group was timed"
  exit 1
}
