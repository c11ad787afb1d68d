foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# signal routing over the cells and memories, and the M6 corridor bands,
# without the supply grid
save_image -width 1520 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
