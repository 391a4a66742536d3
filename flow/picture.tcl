foreach name {tech cells macro} {
    read_lef $::env(KIT_DIR)/$name.lef
}
read_def $::env(PICTURE_DEF)

# without the supply nets, so that the macros and the signal routing stand out
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
