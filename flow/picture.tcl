# Layout picture of a placed level, run in openroad with a headless display

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Supply wires would hide the cells, so only their pins are drawn.
save_image -width $::env(PICTURE_PIXELS) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_OUT)
