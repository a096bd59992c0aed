# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# NEW CELLS
# With BASE_DEF, the cells that the base layout lacks are highlighted.
if {[info exists ::env(BASE_DEF)]} {
  set base [dict create]
  set file [open $::env(BASE_DEF)]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set base $name 1
    }
  }
  close $file
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $base [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  puts "highlighted [expr [llength $xs] / 2] cells that the base layout lacks"
  # An error would leave the GUI waiting, so the script leaves instead.
  if {$xs eq {}} {
    puts "no cell differs from the base layout"
    exit 1
  }

  # The picture shows the new cells' bounding box and 10 um around it.
  set area [list [expr [tcl::mathfunc::min {*}$xs] / double($units) - 10] [expr [tcl::mathfunc::min {*}$ys] / double($units) - 10] \
                 [expr [tcl::mathfunc::max {*}$xs] / double($units) + 10] [expr [tcl::mathfunc::max {*}$ys] / double($units) + 10]]
  puts "picture area $area um"
  set area_option [list -area $area]
} else {
  set area_option {}
}

# PICTURE
# Macros and cells without the power grid, the wires, the filler and the taps. At these
# resolutions a row is less than a pixel high, and only the detailed view still draws the cells.
save_image -resolution $::env(RESOLUTION) {*}$area_option \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Special Routing/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Blockages/Routing false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PNG_OUT)
exit
