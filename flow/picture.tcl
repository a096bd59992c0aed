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

# PICTURE
# Macros and cells without the power grid, the wires, the filler and the taps. At these
# resolutions a row is less than a pixel high, and only the detailed view still draws the cells.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Special Routing/*} false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Blockages/Routing false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PNG_OUT)
