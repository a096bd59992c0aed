# PICTURE
# Reads a placed DEF with the kit's and the macros' LEFs and saves a picture of it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
save_image -resolution $::env(RESOLUTION) $::env(PNG_OUT)
