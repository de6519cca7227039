# ============================================================================
# pre_cts.tcl  Root clock gates by their groups, clock wire values
# ============================================================================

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

# Each root gate goes to the centre of the registers, gates and macros that
# it clocks, so that its enable, which comes from the same group's
# registers, travels no farther than their data does. The gate then sits
# in a legal place nearby and stays there while the tree is built.
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots] {
    set gated_net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
        incr sinks
    }
    if {$sinks == 0} {
        utl::error FLW 951 "Root gate [$inst getName] clocks nothing."
    }
    $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $roots {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] gate_x gate_y
    puts [format "cts  root gate %-28s at %7.3f %7.3f" [$inst getName] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}
