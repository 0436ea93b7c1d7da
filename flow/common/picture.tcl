read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# one pixel a fifth of a micron, because cells less than a pixel tall are not drawn
save_image -resolution 0.2 -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
