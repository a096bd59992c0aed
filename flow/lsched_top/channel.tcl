# CHANNEL NETS
# The nets between the partitions and the top's logic run along the channel above the row. They are
# estimated and routed on upper layers, whose resistance is half the average that the placement
# estimate takes. M4 stays in the range because M6 is the only layer of M5 to M7 that runs along the
# channel, and on it alone the detailed route did not converge. The clock pins and the scan controls,
# which also fan out across the top, stay out.
set channel_layers M4-M7

proc channel_nets {} {
  set skip {clk_core rx_clk scan_en test_mode}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "lsched_port"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $skip} continue
      dict set found [$net getName] 1
    }
  }
  return [dict keys $found]
}
