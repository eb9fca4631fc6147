set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Supply straps are hidden, so the cells and the macros read clearly. Below about 720 pixels
# across, standard cells are too small to be drawn.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(IMAGE)
