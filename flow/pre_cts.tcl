# ============================================================================
# pre_cts.tcl  Root clock gates at the centre, clock wire values
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The tree is routed on M5 and above, so its wires are estimated with M5's
# values instead of the platform's mixed figure.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# The root gates are the RTL's own clock gates in the top module, whose
# clock input sits on the core_clk port's net. Gates inside the units and
# those that synthesis added are left where placement put them.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set roots {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]
        && [regexp {^(gen_\w+\\?\[\d+\\?\]\.)?\w+\.u_icg$} $name]} {
        lappend roots $inst
    }
}
if {[llength $roots] == 0} {
    utl::error FLW 950 "No root clock gate sits on the core_clk net."
}

# Centre of the bounding box, moved up by rows until it clears every macro
# and its halo
lassign [outline_corners] die_w die_h notch_x notch_y
set halo $::env(MACRO_HALO)
set row_h 0.27
set x [expr {$die_w / 2}]
set y [expr {floor($die_h / 2 / $row_h) * $row_h}]
set clear 0
while {!$clear && $y < $die_h - $row_h} {
    set clear 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] / 1000.0 - $halo && $x < [$box xMax] / 1000.0 + $halo
            && $y + 2 * $row_h > [$box yMin] / 1000.0 - $halo && $y < [$box yMax] / 1000.0 + $halo} {
            set clear 0
            set y [expr {$y + $row_h}]
            break
        }
    }
}

# Two rows of gates side by side, then a legal place for each
set dbu [$block getDbUnitsPerMicron]
set column 0
set row 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
    set gate_x [expr {$x + ($column - 2.5) * 1.2}]
    set gate_y [expr {$y + $row * $row_h}]
    $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr column
    if {$column == 5} {
        set column 0
        incr row
    }
}
detailed_placement
foreach inst $roots {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] gate_x gate_y
    puts [format "cts  root gate %-28s at %7.3f %7.3f" [$inst getName] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}
