# PNG of a placed or routed level from its LEFs and DEF
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the picture is drawn by the viewer, which runs the command once it has the design
gui::show "save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)" false
