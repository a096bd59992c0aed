# KIT AND VIEWS
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

proc read_kit_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_libs {{corner SS}} {
  set platform $::env(PLATFORM_DIR)
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Cells that placement and repair may not pick, as in synthesis; every flop is a scan flop by now.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ*_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
