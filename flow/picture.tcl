# Layout picture

foreach lef $::env(PCC_LEFS) { read_lef $lef }
read_def $::env(PCC_DEF)

# Leave the supply grid out, so that macros and cells show
save_image -resolution 2.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PCC_PNG)
