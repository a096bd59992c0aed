source flow/setup.tcl
set corner $::env(CORNER)
read_libs $corner
read_db $::env(DB_IN)
set level [[ord::get_db_block] getName]
set out $::env(OUT_DIR)

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# TIMING VIEW
# One session a corner, since a view written with several corners loaded takes the slow corner's
# clock-to-output. The SDC is read without its driving cells, which would count into every arc,
# and with the routed tree and its extracted wires.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set name [dict get {SS slow FF fast TT typical} $corner]
report_clock_latency
write_timing_model -library_name ${level}_$name -cell_name $level $out/${level}_$name.lib
