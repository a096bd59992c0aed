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
# clock-to-output. The SDC is read without its driving cells, which would count into every arc.
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
set name [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name ${level}_$name -cell_name $level $out/${level}_$name.lib
