# Picture of the top from its DEF, cells and macros without the supply wiring

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
