# ============================================================================
# outline.tcl  L outline corners from the die polygon
# ============================================================================

# Returns {width height notch_x notch_y} in microns. The die is an L with the
# notch at the north-east corner, so the notch corner is the one vertex that
# lies on neither the bounding box's right edge nor its top edge.
proc outline_corners {} {
    set block [ord::get_db_block]
    set points [[$block getDieAreaPolygon] getPoints]

    # The point list comes as x y pairs, or as a vector of points
    set pairs {}
    if {[llength [lindex $points 0]] == 2} {
        set pairs $points
    } else {
        for {set i 0} {$i < [$points size]} {incr i} {
            set point [$points get $i]
            lappend pairs [list [$point getX] [$point getY]]
        }
    }

    set bbox [$block getDieArea]
    set width [expr {[$bbox xMax] / 1000.0}]
    set height [expr {[$bbox yMax] / 1000.0}]
    set notch_x $width
    set notch_y $height
    foreach pair $pairs {
        lassign $pair x y
        if {$x != [$bbox xMax] && $y != [$bbox yMax] && $x != [$bbox xMin] && $y != [$bbox yMin]} {
            set notch_x [expr {$x / 1000.0}]
            set notch_y [expr {$y / 1000.0}]
        }
    }
    if {[$bbox xMin] != 0 || [$bbox yMin] != 0 || $notch_x == $width} {
        utl::error FLW 910 "The die is no L with its origin at 0 0 and a notch at the north-east corner."
    }
    return [list $width $height $notch_x $notch_y]
}
