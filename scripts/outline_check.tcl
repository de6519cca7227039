# ============================================================================
# outline_check.tcl  Outline view read back against the frozen outline
# ============================================================================

foreach lef $::env(OUTLINE_LEFS) {
    read_lef $lef
}
read_def $::env(OUTLINE_DEF)
source [file join [file dirname [info script]] .. flow outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Die polygon
# ----------------------------------------------------------------------------

# A reader may close the ring with the first point again
set points [[$block getDieAreaPolygon] getPoints]
set pairs {}
if {[llength [lindex $points 0]] == 2} {
    set pairs $points
} else {
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        lappend pairs [list [$point getX] [$point getY]]
    }
}
if {[llength $pairs] > 1 && [lindex $pairs 0] eq [lindex $pairs end]} {
    set pairs [lrange $pairs 0 end-1]
}
set count [llength $pairs]
if {$count != 6} {
    error "outline check: the die polygon has $count points, not the 6 of an L"
}
lassign [outline_corners] width height notch_x notch_y
if {[llength $::env(OUTLINE_BOX)] != 2 || [llength $::env(OUTLINE_NOTCH)] != 2} {
    error "outline check: the layout settings give no frozen outline"
}
lassign $::env(OUTLINE_BOX) frozen_width frozen_height
lassign $::env(OUTLINE_NOTCH) frozen_x frozen_y
foreach {name value frozen} [list width $width $frozen_width height $height $frozen_height \
                                 "notch x" $notch_x $frozen_x "notch y" $notch_y $frozen_y] {
    if {abs($value - $frozen) * $dbu > 0.5} {
        lappend faults "$name is $value um, the frozen outline has $frozen um"
    }
}
set notch [lmap value [list $notch_x $notch_y $width $height] {expr {round($value * $dbu)}}]

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The reader adds blockages of its own outside a polygon die, so the DEF's
# BLOCKAGES section is read as text as well. Each routing layer and the
# placement need one over the notch, and no blockage may lie elsewhere.
set channel [open $::env(OUTLINE_DEF)]
set text [read $channel]
close $channel
set written {}
if {![regexp {\nBLOCKAGES \d+ ;\n(.*?)\nEND BLOCKAGES} $text -> section]} {
    lappend faults "the DEF has no BLOCKAGES section"
    set section ""
}
foreach line [split $section \n] {
    if {[regexp {^\s*- (?:LAYER (\S+)|(PLACEMENT)) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line \
            -> layer placement x0 y0 x1 y1]} {
        if {[list $x0 $y0 $x1 $y1] ne $notch} {
            lappend faults "a blockage of the DEF at $x0 $y0 $x1 $y1 is not the notch"
        }
        lappend written [expr {$placement ne "" ? "placement" : $layer}]
    } else {
        lappend faults "unread blockage line: $line"
    }
}
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
foreach name [concat placement $routing] {
    if {$name ni $written} {
        lappend faults "the DEF has no $name blockage over the notch"
    }
}

foreach blockage [$block getBlockages] {
    if {[box_of [$blockage getBBox]] ne $notch} {
        lappend faults "a placement blockage at [box_of [$blockage getBBox]] is not the notch"
    }
}
foreach obstruction [$block getObstructions] {
    if {[box_of [$obstruction getBBox]] ne $notch} {
        lappend faults "a routing blockage at [box_of [$obstruction getBBox]] is not the notch"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins lie inside the L, at most on the notch's edges
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set pins 0
foreach bterm [$block getBTerms] {
    set shapes 0
    set inside 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            if {[$box xMin] < $notch_x1 && [$box xMax] > $notch_x0 && [$box yMin] < $notch_y1 && [$box yMax] > $notch_y0} {
                incr inside
            }
        }
    }
    if {$inside} {
        lappend faults "pin [$bterm getName] has $inside shapes in the notch"
    }
    if {$shapes == 0} {
        lappend faults "pin [$bterm getName] has no shape"
    }
    incr pins
}
if {$pins != $::env(OUTLINE_PINS)} {
    lappend faults "$pins pins, the routed block has $::env(OUTLINE_PINS)"
}
if {[llength [$block getInsts]] != 0} {
    lappend faults "[llength [$block getInsts]] instances"
}

foreach fault $faults {
    puts "outline fault: $fault"
}
puts [format "outline %s: %d points, box %.3f x %.3f um, notch corner %.3f %.3f um, %d pins, %d of %d routing layers blocked" \
          [expr {[llength $faults] ? "FAIL" : "PASS"}] $count $width $height $notch_x $notch_y $pins [llength [lsearch -all -inline -not $written placement]] [llength $routing]]
if {[llength $faults]} {
    error "outline check failed"
}
