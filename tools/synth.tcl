# Synthesis of one level at the slow corner. Settings come from the make include through the environment.
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# Slow corner in three flavours; the SRAM and hardened-block views go last, since the first file sets the units.
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The platform's small-drive cells are barred for routability. DFFHQx4 has no scan twin, scan flops
# are swapped in after the floorplan, and clock gates come only from the wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and polarity so that sign-off and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# SOURCES
# At the top, the partition's timing view stands for its RTL.
read_rtl -top $top {*}$env(SYNTH_FILES)
set_thread_count $env(SYNTH_THREADS)
link_design

# Kit cells that the wrappers place by hand stay as written.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
