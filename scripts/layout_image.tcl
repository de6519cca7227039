# ============================================================================
# layout_image.tcl  Picture of a placed or routed stage
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins on top of the die outline. The supply nets, rails
# and fill would hide the rows and channels, so they stay off. A routed
# stage shows its signal and clock wires as well.
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    -display_option {{Misc/Scale bar} true} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE_PNG)
