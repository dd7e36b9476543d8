foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply nets hide the cells below them
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
