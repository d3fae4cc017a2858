set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# Cells, straps and pins, without the rails that hide them
save_image -resolution $resolution -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Misc/Regions true} $::env(IMAGE_FILE)
