# ==============================================================================
# picture.tcl  Layout picture of a DEF for the README
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply nets are left out, so that the macros, the cells and the signal
# wires in the channels between them stay visible.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
