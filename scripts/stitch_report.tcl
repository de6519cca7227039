# ============================================================================
# stitch_report.tcl  Hold cells by what they drive, and scan-stitch hold by
#                    the common point of the two clock paths
# ============================================================================

# REPORT_DB       database to read
# REPORT_LIBS     Liberty files of one corner (the fast one for hold)
# REPORT_SDC      constraints, read with the tree built (shift mode)
# REPORT_SPEF     parasitics to read, or
# REPORT_RCX_RULES extraction rules for the routed wires; with neither the
#                 wires are estimated from the placement as the flow does
# REPORT_FILE     report to write
# REPORT_PATHS    number of worst stitch hold paths printed in full

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
    set wires "parasitics of $::env(REPORT_SPEF)"
} elseif {[info exists ::env(REPORT_RCX_RULES)] && $::env(REPORT_RCX_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(REPORT_RCX_RULES)
    set spef [file rootname $::env(REPORT_FILE)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set wires "extracted wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimates"
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
puts $report "# Written by scripts/stitch_report.tcl from $::env(REPORT_DB)"
puts $report "# Constraints $::env(REPORT_SDC), wires from $wires"
puts $report "# Libraries: [lmap lib $::env(REPORT_LIBS) {file tail $lib}]"
puts $report ""

proc is_hold_cell {inst} {
    return [string match HB* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(HB|BUF)} [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Hold cells by the pins at the end of their chain
# ----------------------------------------------------------------------------

# A chain of hold cells starts at a hold cell that no hold cell drives. Its
# ends are the pins reached forward through hold cells and plain buffers.
proc chain_ends {inst} {
    set ends {}
    set cells [list $inst]
    set todo [list $inst]
    while {[llength $todo] > 0} {
        set todo [lassign $todo cell]
        set net [[$cell findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ends port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [$load getMaster]
            if {[is_buffer $load] && ![$master isBlock]} {
                lappend cells $load
                lappend todo $load
            } elseif {[$master isBlock]} {
                lappend ends macro
            } elseif {[$master isSequential] && $pin eq "SI"} {
                lappend ends SI
            } elseif {[$master isSequential] && $pin eq "D"} {
                lappend ends D
                global d_ends
                lappend d_ends $iterm
            } elseif {[$master isSequential]} {
                lappend ends clock
            } else {
                lappend ends logic
            }
        }
    }
    return [list [lsort -unique $ends] $cells]
}

# What drives the net that a chain starts on: an input port, directly or
# through one buffer, a flop, a macro or other logic
proc chain_origin {net} {
    if {[llength [$net getBTerms]] > 0} {
        return "input port"
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        return "nothing"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $inst]} {
        set above [[$inst findITerm A] getNet]
        if {$above ne "NULL" && [llength [$above getBTerms]] > 0} {
            return "input port"
        }
        return "buffer"
    }
    if {[$master isBlock]} {
        return "macro"
    }
    if {[$master isSequential]} {
        return "flop"
    }
    return "logic"
}

set classes {}
set origins {}
set d_chains {}
set hold_total 0
set hold_masters {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    incr hold_total
    dict incr hold_masters [[$inst getMaster] getName]
    set input [[$inst findITerm A] getNet]
    set driver [driver_iterm $input]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        continue
    }
    set d_ends {}
    lassign [chain_ends $inst] ends cells
    set hold_cells 0
    foreach cell $cells {
        incr hold_cells [is_hold_cell $cell]
    }
    set class [join $ends " and "]
    if {$class eq ""} {
        set class "nothing"
    }
    dict incr classes $class $hold_cells
    dict incr origins "$class, from [chain_origin $input]" $hold_cells
    if {[llength $d_ends] > 0} {
        lappend d_chains [list [lindex $d_ends 0] $hold_cells]
    }
}
puts $report "Hold cells: $hold_total"
dict for {master count} [lsort -stride 2 $hold_masters] {
    puts $report [format "  %-24s %6d" $master $count]
}
puts $report ""
puts $report "Hold cells by the pins that their chain drives"
set counted 0
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts $report [format "  %-36s %6d" $class $count]
    incr counted $count
}
puts $report [format "  %-36s %6d" "all chains" $counted]
puts $report ""
puts $report "Hold cells by the pins that their chain drives and what drives its start"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {
    puts $report [format "  %-52s %6d" $class $count]
}
puts $report ""

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Cells from the clock port to a clock pin, root first
array set path_of_net {}
proc clock_path {net} {
    global path_of_net
    set name [$net getName]
    if {[info exists path_of_net($name)]} {
        return $path_of_net($name)
    }
    set path {}
    if {[llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set path [concat [clock_path [[$inst findITerm CLK] getNet]] [list $inst]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set path [concat [clock_path [[$inst findITerm A] getNet]] [list $inst]]
            }
        }
    }
    set path_of_net($name) $path
    return $path
}

# Kind of the last cell that two clock paths share
proc common_point {launch capture} {
    set common 0
    foreach a $launch b $capture {
        if {$a ne $b || $a eq ""} {
            break
        }
        incr common
    }
    if {$common == [llength $launch] && $common == [llength $capture]} {
        return "same leaf net"
    }
    if {$common == 0} {
        return "none, between the two clocks"
    }
    set cell [lindex $launch [expr {$common - 1}]]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
        if {[regexp {u_icg$} [$cell getName]]} {
            return "root gate output"
        }
        return "other clock gate output"
    }
    # A buffer: below which gate does it sit
    for {set k [expr {$common - 1}]} {$k >= 0} {incr k -1} {
        set above [lindex $launch $k]
        if {[string match ICG* [[$above getMaster] getName]]} {
            if {[regexp {u_icg$} [$above getName]]} {
                return "buffer below a root gate"
            }
            return "buffer below another clock gate"
        }
    }
    return "buffer above the root gates"
}

# ----------------------------------------------------------------------------
# Stitches
# ----------------------------------------------------------------------------

# Each scan input traced back through buffers to the flop or port that
# launches it
set stitches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set hold_cells 0
    set launch ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            set launch port
            break
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[is_buffer $cell]} {
            incr hold_cells [is_hold_cell $cell]
            set net [[$cell findITerm A] getNet]
            continue
        }
        if {[string match SDF* [[$cell getMaster] getName]]} {
            set launch $cell
        } else {
            set launch other
        }
        break
    }
    lappend stitches [list $inst $launch $hold_cells]
}

set classes {}
set rows {}
foreach stitch $stitches {
    lassign $stitch inst launch hold_cells
    if {$launch eq "port" || $launch eq "other" || $launch eq ""} {
        set class "from $launch"
    } else {
        set class [common_point [clock_path [[$launch findITerm CLK] getNet]] \
                       [clock_path [[$inst findITerm CLK] getNet]]]
    }
    set pin [get_pins "[$inst getName]/SI"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
        set slack ""
    }
    dict lappend classes $class [list $slack $hold_cells]
    lappend rows [list $slack [$inst getName] $class $hold_cells]
}

puts $report "Scan-stitch hold at the scan inputs, by the last cell that the two clock paths share"
puts $report [format "  %-34s %6s %7s %7s %7s %7s %9s" "common point" stitches "<0 ps" "<5 ps" "<10 ps" \
                  "min ps" "hold cells"]
set untimed 0
dict for {class items} $classes {
    set count [llength $items]
    set below0 0
    set below5 0
    set below10 0
    set worst ""
    set cells 0
    foreach item $items {
        lassign $item slack hold_cells
        incr cells $hold_cells
        if {$slack eq ""} {
            incr untimed
            continue
        }
        if {$slack < 0} { incr below0 }
        if {$slack < 5} { incr below5 }
        if {$slack < 10} { incr below10 }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        set worst "   none"
    } else {
        set worst [format %7.1f $worst]
    }
    puts $report [format "  %-34s %6d %7d %7d %7d %7s %9d" $class $count $below0 $below5 $below10 $worst $cells]
}
puts $report "  scan inputs without a hold check: $untimed"
puts $report ""

# Functional D pins at the end of hold-cell chains, by where the worst hold
# path to them starts and the common point of its two clock paths
set d_classes {}
foreach item $d_chains {
    lassign $item iterm hold_cells
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/D"]
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq ""} {
        dict lappend d_classes "no hold path" $hold_cells
        continue
    }
    set start [get_property $path startpoint]
    set start_inst [get_cells -quiet -of_objects $start]
    if {$start_inst eq ""} {
        dict lappend d_classes "from an input port" $hold_cells
        continue
    }
    set launch [sta::sta_to_db_inst $start_inst]
    if {$launch eq "NULL"} {
        dict lappend d_classes "from an input port" $hold_cells
        continue
    }
    set clock_pin [$launch findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        dict lappend d_classes "from a macro or other start" $hold_cells
        continue
    }
    set end_clock [$inst findITerm CLK]
    if {$end_clock eq "NULL" || [$end_clock getNet] eq "NULL"} {
        dict lappend d_classes "into [[$inst getMaster] getName]" $hold_cells
        continue
    }
    if {[catch {common_point [clock_path [$clock_pin getNet]] [clock_path [$end_clock getNet]]} class]} {
        puts "stitch report: [$inst getName] from [$launch getName]: $class"
        set class "not classed (see the log)"
    }
    dict lappend d_classes $class $hold_cells
}
puts $report "Hold-cell chains into functional D pins, by the start of the worst hold path to the first D pin"
puts $report [format "  %-34s %6s %9s" "start or common point" chains "hold cells"]
dict for {class items} $d_classes {
    set cells 0
    foreach count $items {
        incr cells $count
    }
    puts $report [format "  %-34s %6d %9d" $class [llength $items] $cells]
}
puts $report ""

set count $::env(REPORT_PATHS)
puts $report "Worst $count stitch hold paths"
puts $report ""
set shown 0
foreach row [lsort -real -index 0 [lsearch -all -inline -not -index 0 $rows ""]] {
    if {$shown >= $count} {
        break
    }
    lassign $row slack name class hold_cells
    if {[string match "from *" $class]} {
        continue
    }
    puts $report [format "%s/SI  slack %.1f ps  common point: %s  hold cells on it: %d" $name $slack $class $hold_cells]
    close $report
    report_checks -path_delay min -to [get_pins $name/SI] -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 >> $::env(REPORT_FILE)
    set report [open $::env(REPORT_FILE) a]
    incr shown
}
close $report
puts "stitch report written to $::env(REPORT_FILE)"
