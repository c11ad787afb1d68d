# display controls are ignored without the GUI
if { ![gui::enabled] } {
  utl::error FLW 960 "tile picture: run openroad with -gui"
}

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# signal routing over the cells and memories, and the M6 corridor bands,
# without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1520 $::env(IMAGE_FILE)
