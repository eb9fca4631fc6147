set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The picture spans the die exactly, so that marks can be placed on it by coordinates.
set block [ord::get_db_block]
set units [$block getDefUnits]
set box [$block getDieArea]
set area [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
  [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]

# Wires can be hidden, so that marks on the cells read clearly.
set options {}
if {[info exists ::env(HIDE_WIRES)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer false]
  }
}

# Supply straps are hidden, so the cells and the macros read clearly. Below about 720 pixels
# across, standard cells are too small to be drawn.
save_image -width $::env(WIDTH) -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} {*}$options \
  $::env(IMAGE)
