# Picture of the top from its DEF, cells and macros without the supply wiring

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
# um a pixel; the README's small picture uses a coarser one
set resolution 0.25
if { [info exists ::env(IMAGE_RESOLUTION)] } {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
