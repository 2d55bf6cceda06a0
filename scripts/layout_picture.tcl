foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply grid and taps
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Instances/Physical/Welltap false] \
    $::env(IMAGE)
