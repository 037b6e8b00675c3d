foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply straps hide the cells, so the picture leaves them out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
