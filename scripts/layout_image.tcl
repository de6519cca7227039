# ============================================================================
# layout_image.tcl  Picture of a placed or routed stage
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins on top of the die outline. The supply nets, rails
# and fill would hide the rows and channels, so they stay off. A routed
# stage shows its clock wires, which the signal wires would cover.
set clock [expr {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)}]
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option [list Nets/Clock $clock] \
    -display_option {{Misc/Scale bar} true} \
    -display_option {{Misc/Detailed view} true} \
    $::env(IMAGE_PNG)
