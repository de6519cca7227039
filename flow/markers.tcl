# ============================================================================
# markers.tcl  Markers of a detailed route, and room around them
# ============================================================================

# Returns {nets boxes} for a router report: the nets that its markers name
# and the markers' boxes in um
proc route_markers {report_file} {
    if {![file exists $report_file]} {
        utl::error FLW 970 "The router's report $report_file is missing."
    }
    set nets {}
    set boxes {}
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set nets $name 1
            }
        }
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $report
    return [list [dict keys $nets] $boxes]
}

# Net of the database by the report's name, with its brackets escaped if
# need be
proc marker_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 971 "The router's report names net $name, which the database does not hold."
    }
    return $net
}

# Where the router leaves a marker it asks for room: the movable cells
# within 1 um of each marker keep two free sites on either side in the next
# legalization. Returns the number of cells padded.
proc pad_near_markers {boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set padded {}
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set reach $dbu
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] >= $x0 - $reach && [$cell xMin] <= $x1 + $reach &&
                [$cell yMax] >= $y0 - $reach && [$cell yMin] <= $y1 + $reach} {
                dict set padded [$inst getName] 1
            }
        }
    }
    if {[dict size $padded] > 0} {
        set_placement_padding -instances [get_cells [dict keys $padded]] -left 2 -right 2
    }
    return [dict size $padded]
}

# Every signal wire destroyed, for global routes of their own in a new
# session
proc destroy_signal_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
